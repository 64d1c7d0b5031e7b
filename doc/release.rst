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
for this release is ``runs/r22_release.rst``: ``make signoff`` in a fresh
clone of the release commit, with ``signoff run --release`` beside it on the
same build. Both end in ``SIGNOFF PASS``. The record compares its figures
line by line with the README's table.

Earlier candidates were recorded and not handed over: the design of commit
8331b91 (run r18), before the coarse clock gates, which missed the power
ratios, and the design of commit f8d47c7 (run r20), whose supply grid broke
the V6 spacing and M7 width rules and whose GDS carried the SRAM abstracts.

What is open
------------

Nothing stands in ``signoff/pending``: release 1.0 is signed off, with its
one-in-four power figure (38.3%) measured with the raw bus at one beat in
four in that window. It is the design of commit 54843f3 (RTL of commit
9c8a88a, constraints of commit 9ba5a15, grid and GDS merge of commit
842d877). What the runs leave to the
chip is stated in the integration notes: the SRAM cells of the GDS are
empty and take the chip's SRAM layouts, the spacing at the SRAM pins is
decided by the chip's DRC with those layouts, the DRC deck sampled two draws
of 126 of 630 windows, and timing, power and drop that touch an SRAM rest on
its typical-only views. Four mutants of the sign-off draw survive, each
listed with its reason in the testbench notes. The state of every target is
in the README.
