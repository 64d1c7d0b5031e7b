r30: trial builds for release 1.2
=================================

Each trial is the flow of release 1.1 with one change, or with the changes
before it that were kept, rebuilt at four to six threads from the same
synthesized netlist (RTL of 1.1, ``REVISION`` 0x1100). Placed cells are
sign-off's count (``make cell-groups``, taps and macros left out), setup
slack is the flow's own figure after the ECO stage at SS, and power comes
from the project's power check (gate-level workload run, TT) where it was
run. Run r29 is the base.

What the causes were
--------------------

The macro inputs held 2,968 of the 7,241 hold buffers. The tree stage hung
each macro's gate on a buffer about 40 ps ahead of the registers' mean at
SS, but the gate, which drives the macro's large clock pin, took about 90 ps
of its own, so the macros were clocked some 25 ps after the registers. At
the tree stage, before repair, every macro's write side missed hold at FF by
31 to 68 ps, while its setup slack at SS was 282 to 433 ps.

The tree builder held skew to 25 ps and kept about 46 ps back for routing,
so it delayed whole free branches to meet the gated ones: 62 ps of a port
register's 330 ps arrival were such delay, and the tree above the gates and
the free branches drew 3.06 mW in every window.

Setup repair on the global routes sized up some 670 flops, on top of the
818 that synthesis made larger, for a few picoseconds each.

Trials
------

======  =======================================  ========  =====  ======  =============================
trial   change                                   placed    hold   setup   power full / 1 in 4 / idle
======  =======================================  ========  =====  ======  =============================
r29     release 1.1                              109,452   7,241  +18.6   40.80 / 15.84 / 4.59
t1      macro lead per macro                     106,383   4,167  +14.7   40.90 / 15.92 / 4.66
t2      t1, cells with slack sized down, 15 ps   106,386   4,170  +14.5   not run, nothing sized
t4      t1, cells sized down, 5 ps               106,351   4,135  +7.0    40.50 / 15.77 / 4.60
t3      t2, power priced in placement            108,019   5,091  +1.0    41.40 / 16.40 / 5.09
t5      t2, tree without waiting for the gates   stopped at the tree stage
t6      t4, port registers as sign-off, no hold  107,342   5,125  +16.8   not run
        repair at the tree stage
t7      t4 at 10 ps, port registers as sign-off  106,461   4,254  +19.5   not run
t8      t7, tree skew limit 54 ps                107,790   5,340  +9.9    40.40 / 15.18 / 3.95
t9      t7, flops sized down before hold repair  106,431   4,268  +9.9    not run, flops sized up again
t10     t7, flops sized down after the repairs   106,552   4,345  +11.7   40.70 / see below
t11     t10, tree skew limit 54 ps               107,781   5,331  +5.1    see below
t12     t10, tree skew limit 40 ps               107,781   5,331  +5.1    same layout as t11
======  =======================================  ========  =====  ======  =============================

Macro lead (t1). After the tree is built, each macro's gate hangs on a
tree net chosen for that macro from its own paths: as early as its write
side needs for 20 ps of hold at FF, and no earlier than its setup slack at
SS allows with 150 ps left. The gate's own delay is measured on a first
hang and not assumed. At the tree stage the write sides then kept 15.7 to
46 ps of hold and 162 to 304 ps of setup, and the read sides gained 66 to
172 ps. The macro-input hold buffers fell from 2,968 to 91 at the tree
stage and 96 after routing. Power did not move, since the write data of
the workload changes rarely.

Sizing (t2, t4). The repair's power recovery on the global routes sizes
nothing while the worst slack is under its margin (t2 at 15 ps). At 5 ps
(t4) it resized 4,171 cells, 0.3 mW less at full load, and left 7 ps of
setup. The release keeps 10 ps.

Power priced in placement (t3). With power priced in placement and repair
(``set_opt_config -area_per_power 1``) the registers of one clock gate were
placed together and the clock wire fell from 54,074 to 48,056 um. But the
tree latency rose by 40 ps, repair added 790 cells, and power rose in every
window. Dropped.

Tree without waiting for the gated branches (t5). Built with
``-no_insertion_delay``, the free registers came at 229 ps and the
doubly gated ones up to 542 ps. Hanging each gate's clock pin on an earlier
net of its branch (outer gates first, by no more than the enable slack less
30 ps) moved 167 outer gates, but their pins loaded the upper nets so much
that the free registers' mean rose from 231 to 315 ps. The trial was
stopped at the tree stage. Bringing the gated branches level needs buffers
of their own at the new hanging points, which this release does not try.

Hold repair (t6). Left out at the tree stage, hold repair on the global
routes and after routing added more buffers than it saved (5,125 against
4,254). Kept at the tree stage.

Tree skew limit (t8, t11, t12). At 54 ps the builder no longer delays the
free branches: the tree's latency fell from 358 to 300 ps at SS and the
clock group from 11.2 to 10.6 mW at full load, 5.95 to 5.20 mW at one pixel
in four and 3.32 to 2.63 mW idle. It costs about 1,100 hold buffers, since
more paths cross branches of different arrival. At 40 ps (t12) the builder
built the same tree.

Flop sizing (t9, t10). Flops whose own paths keep 10 ps go back to
``SDFHx1`` LVT. Before the hold repair (t9) the repair's setup pass sized
them up again. After all repairs on the global routes (t10) 1,752 of 2,110
larger flops went back and stayed, for 0.3 mW at full load.

What limits power
-----------------

At full load the sequential group is 19.3 to 19.6 mW in every trial: the
flops' own clock pins, which do not depend on the layout. Of the clock
group's 11.2 mW, 6.4 mW are the gated branches, whose switching is mostly
the flops' clock pin capacitance. The parts that the layout can change,
the tree above the gates, the free branches and the sizing, came to about
1 mW in these trials. The 5% aim (2.04 mW) would need fewer clocked flops
or coarser gating in the RTL, which this release keeps.
