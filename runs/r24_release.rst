r24: release 1.1 sign-off from a fresh clone
============================================

Run r24 is ``make signoff`` in a fresh clone of commit 59a966d, with the
locked limits beside the clone so that the lock check ran. The flow rebuilt
the block from synthesis to GDS and views at eight threads in about 14
minutes, with a synthesized netlist and a filled DEF identical byte for byte
to those of run r23. The sign-off command then ran every check at four jobs
(2 hours 40 minutes), and the project's own checks followed.

Verdict
-------

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1232 s
     registers: 142 of 23486 registers' next states are undecided:
     spare_c001_flop0, spare_c002_flop0, spare_c003_flop0, spare_c003_flop1,
     spare_c005_flop1 and 137 more
   SIGNOFF FAIL baranof_ltm (not signed off): 28 passed; failed: equiv;
     not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore not signed off. Every other check passed: lock,
size, placement, design, structure, grid, crossings, LVS, macros, rtl,
electrical, parasitics, slack, corners, bench (12 runs), coverage, power,
exceptions, clocks, constrained, sdc, IR, routing, gate-level runs (24 of
24), DRC, mutants, goals and record (24 of 24 figures within 2% of
``runs/signoff.csv``). ``signoff run --release`` was not run, since the run
failed.

The undecided registers are all spare flops. They have no counterpart in
the synthesized netlist, their data input is tied low, and they hang on the
clock branch of the nearest core register, which for most clusters is
behind a unit's clock gate. The other 54 spare flops were decided; which
property separates the two groups was not traced. With the spare flops on
the free core clock (run r23, first build) the equivalence check passed,
but the one-in-four power ratio failed at 40.9%. The item stands in
``signoff/pending``. Ways to try next: prove the spare flops constant from
the core reset, during which every clock gate passes the clock, or hang
them on the free clock and win the 0.9 point of power back elsewhere.

Figures
-------

=================================  ==============  ===========
figure                             r24             limit
=================================  ==============  ===========
setup slack, SS, ``func``          +20.0 ps        0
setup slack, SS, ``shift``         +1.90 ns        0
hold slack, FF                     +9.5 ps         0
port clock skew from the mean, SS  18.9 ps         34 ps
clock slew, TT                     50.2 ps         60 ps
IR drop, VDD and VSS               0.42%, 0.63%    3%
DRC, judged markers                0 (126 windows)
stock markers, not judged          212,352
placed cells                       109,360
mutants caught                     26 of 30, 20 of 20  85%, 70%
=================================  ==============  ===========

The clock slew rose from 33.1 ps (r22) to 50.2 ps, at the clock pin of
``u_back.u_out.out_payload[6]``; it was not traced. The port skew counts
931 port registers of ``clk`` (18.9 ps from a mean of 307.7 ps at SS).

The project's own checks
------------------------

All ran after the sign-off command on the same build and passed
(``make signoff`` exited non-zero for the sign-off verdict alone):

.. code-block:: text

   PASS slvt_share 6.2% (6816 of 109360 cells, limit 28%)
   PASS gated_flops 97.5% (22907 of 23491 flops; limit 90%)
   PASS power_ratios full 41.60 mW; quarter 16.25 mW (39.1% of full, limit 40%);
     idle 4.77 mW (11.5% of full, limit 15%)
   PASS latency pixel 17 cycles (min 17, max 17, limit 20); raw 3 cycles
   PASS views_timing ss: 3532 arcs within 5 ps or 3%; largest difference +0.9 ps
   PASS revision   32 tie cells, one of each pair driving its bit
   PASS spares     1638 cells in place, unused
   SCAN PASS: 16 chains, 1565 shift cycles at 5.0 ns
   FOURSTATE PASS: 8 outputs, reset 24 core cycles, run 400 more

The port insertion, views pin and four-state RTL checks passed too.
