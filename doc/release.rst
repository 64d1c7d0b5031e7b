Baranof-LTM release 1.0
=======================

Release 1.0 is the first hand-off of Baranof-LTM to chip integration: the
flat ASAP7 block ``baranof_ltm`` at 1.47 GHz with two pixel lanes and 18 SRAM
macros, built from the release commit named in the README.

What is delivered
-----------------

=====================  =====================================================
item                   where
=====================  =====================================================
specification          ``doc/spec.rst``, ``doc/units/``, ``doc/interface.rst``
plan and review        ``doc/plan.rst``, ``doc/design_review.rst``
integration notes      ``doc/integration.rst``
C reference model      ``model/``
RTL                    ``rtl/``
testbench and cases    ``tb/``, ``tests/``
constraints            ``constraints/``
layout flow            ``flow/``, with the team's tools in ``tools/``
sign-off               ``signoff/`` and the installed ``signoff`` command
run records            ``runs/``
=====================  =====================================================

The hand-off views (GDS, abstract LEF, routed netlist, SPEF, the SDC of both
modes and Liberty models at SS and FF) are built, not committed.
``make views`` writes them from the routed database into
``build/flow/views/``, and ``make signoff`` builds them as part of its run.

How it was built and checked
----------------------------

``make signoff`` rebuilds the block to GDS and the views, runs the sign-off
command and then the project's own checks (SLVT share, gated flops, port
insertion delay, the views against the layout, power ratios, latency, the
scan shift through every chain and the four-state runs). The run of record
for this release is ``runs/r18_release.rst``, which compares its figures
line by line with the README's table.

What is open
------------

The block is not signed off while any row stays in ``signoff/pending``. The
release is the design of commit 8331b91 (RTL of commit 0537b79, flow of
commit bd772fc). At release 1.0 two of the project's own checks are open. The
views check finds one Liberty arc at SS 5.2 ps off the routed netlist, against
a tolerance of 5 ps. The power ratio check fails: the idle and
one-in-four windows draw more than their limits, because the part of the
clock tree that feeds the register clock gates keeps running when a unit is
idle. The fix is a coarse clock gate per unit, which is not built. The sign-off
run of record had not finished DRC and mutants when the
release was recorded, and ``signoff run --release`` was not tried. The
figures and the state of every other target are in the README.
