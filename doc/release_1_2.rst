Baranof-LTM release 1.2
=======================

Release 1.2 takes back some of the cells and power that release 1.1 spent
on hold buffers and sizing, on the same outline, pins, constraints, clocks,
modes and targets. The layout scripts change, and the RTL changes in one
constant: ``REVISION`` reads 0x1200, so that software can tell a 1.2 part
from a 1.1 part. Releases 1.1 (commit c0da77e) and 1.0 (commit 54843f3)
stay buildable from their own commits, and a metal-only ECO now names the
base release that it starts from.

What changed from 1.1
---------------------

=====================  ======================================================
item                   change
=====================  ======================================================
``REVISION``           base release 0x12 in bits 15:8, so 0x1200 (1.1:
                       0x1100); the expected reads of the ``config`` and
                       ``revision`` cases are generated again from the model
macro clocks           each macro's gate hangs on the tree net that gives its
                       write side 20 ps of hold at FF while its setup at SS
                       keeps 80 ps, with the gate's own delay measured
                       (plan, Macro clocking and hold)
port registers         the tree stage and the port-skew script take the
                       931 port registers that sign-off counts, and the
                       script measures them against the mean over all
                       registers, as sign-off does
sizing                 after the repairs on the global routes, cells with
                       slack are sized down, and flops whose paths keep
                       10 ps go back to ``SDFHx1`` LVT
setup repair           keeps 10 ps in hand at SS on the global routes and
                       after routing (1.1: none)
ECO bases              ``eco/NAME/base`` names the base release; ``make base
                       BASE=1.1`` builds 1.1 from c0da77e in a worktree; the
                       rehearsal ``eco/rev01`` moves to the 1.2 base (0x1200
                       to 0x1201)
ECO stage              every net that an ECO does not edit keeps the FIXED
                       wire type while the router runs, and ``make
                       eco-metal`` compares every net of the ECO's DEF with
                       the base's (run r33)
sign-off settings      the entries that the release and the ECO share stand
                       in ``signoff/baranof_ltm.common.toml``
reports                ``make cell-groups``, ``make clock-power`` and ``make
                       report-clock``
=====================  ======================================================

Effect on the figures
---------------------

The 1.1 figures are those of run r29 (the r27 design) and sign-off run r27,
the 1.2 figures those of the release build of run r31 (commit 7c9133e).
Cells are sign-off's placed count, taps and macros left out, split by
``make cell-groups``.

================================  ==============  ==============
placed cells by group             1.1             1.2
================================  ==============  ==============
synthesized (kept names)          92,342          91,290
hold buffers                      7,241           4,541
 - at scan inputs                 1,218           1,311
 - at data inputs                 2,743           2,898
 - at macro inputs                2,968           206
 - at other pins                  333             142
repair buffers and inverters      5,304           6,029
clock tree buffers                1,730           1,857
port buffers                      885             885
spare cells                       1,638           1,638
tie cells                         311             312
scan lockup latch                 1               1
placed cells                      109,452         106,553
================================  ==============  ==============

=======================  =======  ==========  =============  =====  ==============
window                   release  sequential  combinational  clock  standard cells
=======================  =======  ==========  =============  =====  ==============
full load                1.1      19.50       10.10          11.20  40.80 mW
full load                1.2      19.10       10.40          11.50  41.00 mW
one in four, raw 1 in 4  1.1      6.15        3.77           5.92   15.84 (38.8%)
one in four, raw 1 in 4  1.2      6.03        3.87           6.07   15.97 (39.0%)
one in four              1.2      8.21        6.54           6.74   21.49 (52.4%)
idle                     1.1      1.17        0.14           3.28   4.59 (11.3%)
idle                     1.2      1.14        0.18           3.39   4.71 (11.5%)
=======================  =======  ==========  =============  =====  ==============

The rows "raw 1 in 4" come from the workload case of runs r29 and r31,
whose one-in-four window ran the raw bus at one beat in four. With the
present case, the raw bus every cycle in that window, release 1.2 draws
52.4% of full load there (run r35, same layout), over the specification's
40%; the README and ``signoff/pending`` list the miss.

==========================================  ==============  ==============
figure                                      1.1             1.2
==========================================  ==============  ==============
setup slack, SS, ``func``                   +24.3 ps        +15.3 ps
hold slack, FF                              +7.9 ps         +9.6 ps
port registers from the mean, SS            14.6 ps         16.7 ps
clock slew, TT                              27.0 ps         26.7 ps
static drop, VDD / VSS                      0.46% / 0.63%   0.66% / 0.63%
mean arrival, all registers of clk, SS      326.9 ps        319.8 ps
mean arrival, all registers of clk, FF      197.9 ps        194.5 ps
port registers' own mean arrival, SS        332.2 ps        320.4 ps
 - route from the root                      18.8 ps         4.5 ps
 - tree levels                              225.8 ps        251.5 ps
 - balancing delay                          62.2 ps         41.6 ps
 - clock gates                              23.1 ps         22.7 ps
worst clock gate enable slack, SS           45.7 ps         58.2 ps
SLVT share                                  4.7%            7.3%
flops behind clock gates                    97.5%           97.5%
==========================================  ==============  ==============

Port skew, slew, drop and the mean arrivals over all registers are
sign-off's: run r27 and r29 for 1.1, run r33 for 1.2. The project's
port-skew script gives the same means within 0.1 ps on sign-off's
parasitics; on the flow's own extraction it read 318.3 ps and 193.1 ps for
1.2 (run r33 explains the offset). The split
of the port registers' own mean comes from ``make report-clock`` on the
flow's extraction, which reads 330.0 ps for 1.1 and 320.3 ps for 1.2, a
few picoseconds off sign-off's parasitics. The integration notes give the
full table of arrivals for both releases.

The macro inputs lost almost all of their hold buffers. The gate in front
of each macro takes about 90 ps at SS, so the 40 ps lead that 1.1 aimed at
had left the macros clocked after their registers; each macro's gate now
hangs where its own write side needs it. The repair cells grew by 725,
most of them from setup repair keeping 10 ps in hand on the global routes
and after routing (trial t7 of run r30, without it, had 5,410), which also
raised the SLVT share. The tree itself changed little: its skew limit stays at 25 ps,
because at 54 ps the port registers spread past the 34 ps limit.

How it was built and checked
----------------------------

Run r31 is the release build of commit 7c9133e in the working checkout at
fourteen threads. Run r36 is the release sign-off run: ``make signoff`` in
a fresh clone of commit 51e35d0 (the design of 7c9133e, with one SDC view
per mode and the present workload case), with the locked limits beside it.
Its flow, at eight threads, wrote the same filled DEF as run r31, byte for
byte, and the sign-off command, run with ``--release``, ended in
``SIGNOFF PASS baranof_ltm: 29 passed`` (not applicable: frozen, antenna,
rebuilt, levels, faults). Of the project's own checks in the same run
(``checks``, ``check-final``, ``scan-sim``, ``fourstate``,
``fourstate-netlist``) all passed but the power ratios: the one-in-four
window draws 52.4% of full load against the specification's 40%. Release
1.2 is therefore not signed off.

The views check, on views built again from this layout, compares the LEF
with the DEF and the GDS, the Liberty views at SS and FF with the routed
netlist and its SPEF, and each SDC view (``baranof_ltm_func.sdc``,
``baranof_ltm_shift.sdc``) entry by entry with what the layout timer
writes after reading the final database with only that mode's
constraints. ``runs/signoff.csv`` holds the figures recorded from the
build of run r31, the bench and power figures recorded again with the
present workload case (run r35); the record check of run r36 matched them.

What stays open
---------------

Release 1.2 misses the one-in-four power target (52.4% against at most
40%, run r35): the raw pass-through runs at full rate in that window and
draws about 7.4 mW, 18% of full load. The miss stands in
``signoff/pending`` (``target.quarter_power_ratio``), and the README gives
its cause. The power and cell aims were missed; each stands in
``signoff/pending`` with its best figure, and run r30 gives the attempts.
The rehearsal on the 1.2 base (0x1200 to 0x1201) ended in ``SIGNOFF PASS
baranof_ltm_rev01: 29 passed`` with its frozen check passing (run r33, with
the workload case of that time); its sign-off step ran in the working
checkout on the release build, and ``make rehearsal`` as a whole was not
run from a clean checkout.
