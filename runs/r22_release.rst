r22: sign-off run of release 1.0
================================

Run r22 is ``make signoff`` in a fresh clone of commit 54843f3, started at
01:38 and at SIGNOFF PASS at 04:38 (UTC, 2026-12-23), with the project's
own checks after it. ``signoff run --release -j 4 --out
build/signoff/release`` ran beside it in the same clone, on the same build,
from 01:49. The clone's flow rebuilt the block from nothing in 11 minutes;
its filled DEF is the same as that of run r21 (commit 842d877 in the main
checkout), byte for byte, and its GDS differs only in the header's date.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS baranof_ltm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS baranof_ltm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The block is signed off, with its one-in-four power figure measured with the
raw bus at one beat in four in that window. ``signoff/pending`` is empty.

The sign-off command
--------------------

Passed (28): size, placement, structure, design, grid, lvs, equiv, bench,
crossings, rtl, macros, electrical, parasitics, slack, corners, coverage,
power, ir, exceptions, constrained, clocks, sdc, routing, gatesim (24 of 24
gate-level runs, from three random starts and all ones), drc, mutants (26 of
30 over all modules and 20 of 20 in control logic; the four survivors are
listed in the testbench notes), goals (11 of 11) and record (24 of 24
figures within 2% of ``runs/signoff.csv``). Not applicable (6): lock (no
locked limits beside the clone; the check compares the project's folder
with them; ``signoff lock`` in the project's checkout at 04:43 gave LOCK
PASS), frozen, antenna (the kit
has no antenna rules), rebuilt, levels (no hardened block) and faults.

Notes the command printed, in short:

.. code-block:: text

   lvs   black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
   lvs   asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   drc   the deck ran on 126 of the die's 630 windows; --seed draws others
   drc   208322 markers lie in 17 rules that stock blocks break too, and are not judged
   slack paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   power activity comes from a run without cell delays, so glitch power is left out

Main figures, against the README's table
----------------------------------------

==========================================  ======================  ====================
item                                        r22                     README
==========================================  ======================  ====================
setup slack, func SS                        +11.3 ps                +11.3 ps
setup slack, shift SS                       +1.92 ns                +1.92 ns
hold slack, FF                              +8.8 ps                 +8.8 ps
port-register skew, func SS ``clk``         15.9 ps from the mean   15.9 ps
clock slew                                  33.1 ps (limit 60)      33.1 ps
clock skew over all registers, ``clk``      37.6 ps                 (integration notes)
IR drop VDD / VSS                           0.42% / 0.63%           0.42% / 0.63%
DRC judged markers                          0                       0
placed cells                                107,055                 107,055
synthesized cells                           93,480                  93,480
power at TT (sign-off's workload)           61.98 mW                (record)
pixel / raw latency                         17 / 3 cycles           17 / 3
throughput                                  2000 a 1000 cycles      2000
mutants                                     26 / 30, 20 / 20        26 / 30, 20 / 20
==========================================  ======================  ====================

Own checks
----------

After the command, ``make signoff`` runs the project's own checks on the
same build. All pass, and ``make signoff`` exits 0 (at 04:59):

.. code-block:: text

   PASS slvt_share 4.4% (4743 of 107055 cells, limit 28%)
   PASS gated_flops 97.5% (22712 of 23294 flops; limit 90%)
   PASS port_skew measured ss clk: 777 registers, insertion delay 367.8 ps mean (353.6 to 381.1), skew 27.5 ps
   PASS views_pins 900 signal pins agree in LEF, DEF and GDS
   PASS views_timing ff: 3532 arcs within 5 ps or 3%; largest difference +0.4 ps
   PASS views_timing ss: 3532 arcs within 5 ps or 3%; largest difference +0.6 ps
   PASS views
   PASS power_ratios full 40.60 mW; quarter 15.56 mW (38.3% of full, limit 40%); idle 4.16 mW (10.2% of full, limit 15%)
   PASS latency pixel 17 cycles (min 17, max 17, limit 20); raw 3 cycles
   SCAN PASS: 16 chains, 1552 shift cycles at 5.0 ns (each chain intact)
   FOURSTATE PASS: 8 outputs, reset 24 core cycles, run 400 more (RTL, then the netlist)

The latency check read the bench figures of the newest report in the
clone, that of the ``--release`` run, which ran the same bench on the same
RTL. The figures equal those of run r21 on the same DEF.
