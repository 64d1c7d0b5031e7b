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
for this release is ``runs/r20_release.rst``: ``make signoff`` in a fresh
clone of the release commit, with ``signoff run --release`` beside it on the
same build. It compares its figures line by line with the README's table.

An earlier candidate, the design of commit 8331b91 (run r18), was recorded
before the coarse clock gates were built. It missed the power ratios and
was not handed over; release 1.0 is the design with the coarse gates.

What is open
------------

The block is not signed off while any row stays in ``signoff/pending``.
Release 1.0 is the design of commit f8d47c7 (RTL of commit 9c8a88a, flow and
constraints of commit 9ba5a15). Its sign-off run (run r20) fails on DRC
alone: the supply grid's via stacks break the V6 spacing and M7 width rules
and 112 markers break M4 spacing, and no fix has been tried. One of the
project's own checks is open: the views check finds six Liberty arcs of four
pixel inputs at SS up to 12.1 ps off the routed netlist, against a tolerance
of 5 ps, and the error depends on the input slew. The power ratios, open in
the earlier candidate, pass with the coarse clock gates (38.1% and 9.9%).
``signoff run --release`` was tried on the same build and fails on DRC as
well. The state of every other target is in the README.
