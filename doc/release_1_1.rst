Baranof-LTM release 1.1
=======================

Release 1.1 makes Baranof-LTM ready for metal-only changes. It keeps the
outline, pins, clocks, modes and targets of release 1.0 and adds three
things: a ``REVISION`` register whose metal revision a change of metal alone
can move, about 1,600 spare cells in the base layers, and a scripted
metal-only ECO stage, rehearsed once on the 1.1 database. Nothing else in
the RTL changed. Release 1.0 stays buildable from its own commit, named in
the README.

What changed from 1.0
---------------------

=====================  ======================================================
item                   change
=====================  ======================================================
``REVISION``           read-only register at 0x0030, 0x1100 in this release;
                       each bit from a tie cell pair (specification,
                       Revision; interface, Registers)
spare cells            1,638 cells in 98 main and 38 channel clusters, fixed
                       after the first global placement (plan, Spare cells
                       and the revision)
ECO stage              ``make eco-metal ECO=eco/NAME`` and its sign-off
                       configuration per ECO; ``eco/rev01`` is the rehearsal
                       and is not released
hold repair            keeps 20 ps of setup slack, which recovered the setup
                       margin that release 1.0 had lost (run r23)
testbench              run ``revision``; ``make ci`` runs all 13 runs
checks                 the floorplan check judges the spares; a final
                       database check counts the revision tie cells and the
                       spares
=====================  ======================================================

Effect on the figures
---------------------

The 1.0 figures are those of runs r21 and r22, the 1.1 figures those of
runs r23 and r24, on the same routed design (r24 rebuilt it from a fresh
clone with a DEF identical byte for byte).

=================================  ==============  ==============  ============
figure                             1.0             1.1             limit
=================================  ==============  ==============  ============
synthesized cells                  93,480          93,279
placed cells                       107,055         109,360
cell area                          17,476 um2      17,780 um2
utilization of the core            68.0%           68.5%
setup slack, SS, ``func``          +11.3 ps        +20.0 ps        0
hold slack, FF                     +8.8 ps         +9.5 ps         0
SLVT share                         4.4%            6.2%            28%
flops behind clock gates           97.5%           97.5%           90%
standard-cell power, full load     40.60 mW        41.60 mW
one pixel in four                  38.3%           39.1%           40%
idle, clocks running               10.2%           11.5%           15%
wire length                        757,910 um      752,609 um
=================================  ==============  ==============  ============

The spares add 2.2% to the placed cells, since repair and the clock tree
also grew, and half a point of utilization. The combinational spares draw
leakage only. The spare flops toggle with the clock branch of their nearest
register, and with the clock tree to them they add about 1.0 mW at full
load and 0.6 to 0.7 mW in the other windows, which takes one pixel in four to
39.1% of full load. The higher SLVT share comes from the hold repair's setup
recovery and raises leakage a little.

How it was built and checked
----------------------------

``make signoff`` in a fresh clone of commit 59a966d (run r24) rebuilt the
block and ran the sign-off command and the project's own checks. The
sign-off command ended in ``SIGNOFF FAIL``: 28 checks passed, and the
equivalence check left 142 of the spare scan flops undecided. The
rehearsal ECO ``eco/rev01`` ran through ``make rehearsal`` in a fresh clone
of commit bce5852 (run r25). Its frozen check passed with no cell added,
removed, moved or resized and 12 nets rerouted, so the ECO changed metal
only, and its sign-off failed on the same spare flops and on the missing
record of its own figures.

What is open
------------

Release 1.1 is not signed off. The undecided spare flops stand in
``signoff/pending`` with their cause. The spare flops have no counterpart
in the synthesized netlist and hang on gated clock branches, which the
power ratio needed; on the free clock the equivalence check passed but one
pixel in four rose to 40.9% of full load. Release 1.0 (commit 54843f3)
remains the signed-off hand-off. What the runs leave to the chip is as in
release 1.0: the SRAM cells of the GDS are empty, the SRAM-pin spacing is
decided by the chip's DRC, the deck sampled 126 of 630 windows, and timing,
power and drop that touch an SRAM rest on typical-only views.
