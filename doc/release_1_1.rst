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
                       after the first global placement; the spare flops
                       behind their cluster's gate, enabled by the core reset
                       (plan, Spare cells and the revision)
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
run r26, the layout of commit c0da77e.

=================================  ==============  ==============  ============
figure                             1.0             1.1             limit
=================================  ==============  ==============  ============
synthesized cells                  93,480          93,279
placed cells                       107,055         109,452
cell area                          17,476 um2      17,796 um2
utilization of the core            68.0%           68.5%
setup slack, SS, ``func``          +11.3 ps        +24.3 ps        0
hold slack, FF                     +8.8 ps         +7.9 ps         0
port clock skew from the mean, SS  15.9 ps         14.6 ps         34 ps
SLVT share                         4.4%            4.7%            28%
flops behind clock gates           97.5%           97.5%           90%
standard-cell power, full load     40.60 mW        40.80 mW
one pixel in four                  38.3%           38.8%           40%
idle, clocks running               10.2%           11.3%           15%
wire length                        757,910 um      769,032 um
=================================  ==============  ==============  ============

The spares add 2.2% to the placed cells, since repair and the clock tree
also grew, and half a point of utilization. The combinational spares draw
leakage only. The spare flops hang behind their cluster's spare clock gate,
whose enable is the core reset: they load 0 in every reset and then hold it
with their clock stopped. The 98 spare gates are sinks of the core tree's
free branch, and their clock pins and the 41 tree buffers more that reach
them run in every window. Against release 1.0 the standard cells draw
0.2 mW more at full load, 0.3 mW more at one pixel in four and 0.45 mW more
idle. Hold repair keeps 20 ps
of setup slack, which recovered the setup margin that release 1.0 had lost.

How it was built and checked
----------------------------

``make signoff`` in a fresh clone of commit c0da77e (run r27) rebuilt the
block and ran the sign-off command and the project's own checks. The
sign-off command ended in ``SIGNOFF PASS baranof_ltm: 29 passed``, every
project check passed (the power ratios with a one-in-four window that ran
the raw bus at one beat in four, 38.8%), and ``signoff run --release`` on
the same build passed too. An earlier sign-off of release 1.1 (run r24, commit
59a966d) had failed on 142 spare flops that the equivalence check left
undecided; run r26 found the cause and changed how the spare flops are
clocked. The rehearsal ECO ``eco/rev01`` ran through ``make rehearsal`` in
a fresh clone of commit 10eef06 (run r28) and ended in ``SIGNOFF PASS
baranof_ltm_rev01: 30 passed``. Its frozen check passed with no cell added,
removed, moved or resized and 12 nets rerouted, so the ECO changed metal
only.

What is open
------------

Nothing of the sign-off; ``signoff/pending`` is empty. What the runs leave
to the chip is as in release 1.0: the SRAM cells of the GDS are empty, the
SRAM-pin spacing is decided by the chip's DRC, the deck sampled 126 of 630
windows, and timing, power and drop that touch an SRAM rest on typical-only
views. Release 1.0 (commit 54843f3) stays buildable from its own commit.
