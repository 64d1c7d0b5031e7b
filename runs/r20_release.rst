r20: sign-off run of release 1.0
================================

Run r20 is ``make signoff`` in a fresh clone of commit f8d47c7, the design of
run r19 (RTL of commit 9c8a88a, reset bound of 9ba5a15) with the main
figures of r19 in ``runs/signoff.csv``. The clone's flow rebuilt the block
from nothing; its filled DEF is the same as r19's, byte for byte.
``signoff run --release -j 4`` ran beside it in the same clone, on the same
build, with its own output folder.

A first clone of commit fbb19b7 had started ``make signoff`` an hour
earlier. Its ``runs/signoff.csv`` still held only four figures, so its record
check could not pass, and it was stopped at 21:12 to free memory for the two
runs above. By then 25 of its checks had passed, none had failed.

Verdict
-------

``SIGNOFF FAIL baranof_ltm (not signed off): 27 passed; failed: drc; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The block is
not signed off. DRC, which no earlier sign-off run had finished on the grid
of run r16, fails on three rules that stock blocks do not break:

.. code-block:: text

   fail rule/M4.S.2: 112 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M7.W.2: 288 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 45523 of 'Min. spacing between V6 : 45nm'
   note: the deck ran on 126 of the die's 630 windows

The V6 and M7 markers lie all over the core, where only the supply grid's
via stacks from the rails to the M9 straps cross M6 and M7 at that density;
the command's own hint points at the grid's via arrays. The grid stage's DEF shows the cause of the first two:
its generated M6-M7 vias have 32 nm cuts 34 nm apart (V6 needs 45 nm), and
the via metal of the rail stacks on M6 and M7 takes the whole 1.4 um width
of the M9 straps (M7 allows 640 nm). One attempt, a cut pitch of 0.1 um on
the rail stacks, was judged with the sign-off deck on three clipped windows
of the grid stage, old grid against new: the V6 markers of one window fell
from 2,325 to 1,680 only, the SRAM grid's 21-cut stacks still place their
cuts 34 nm apart, and the M7 width markers stayed at 84, so it was not
kept. The M4 spacing markers are not traced.
All three stand in ``signoff/pending`` and are the next work.

The sign-off command
--------------------

Passed (27): size, placement, structure, design, grid, crossings, lvs,
equiv, bench, coverage, macros, rtl, electrical, parasitics, slack,
corners, power, exceptions, constrained, clocks, sdc, ir, routing, gatesim
(24 of 24 gate-level runs), mutants (26 of 30 and 20 of 20, the four
survivors listed in the testbench notes), goals, record (24 of 24 figures
within 2% of ``runs/signoff.csv``). Not applicable (6): lock (the clone
had no copy of the locked limits to compare with), frozen, rebuilt, antenna, levels (no
hardened block) and faults (none listed). Failed (1): drc.

``signoff run --release`` on the same build: ``SIGNOFF FAIL baranof_ltm (not signed
off): 27 passed; failed: drc``, the same checks and markers as the run
above. The release bars leave nothing open, so the DRC rows now in
``signoff/pending`` would fail it too, as would the open views check of the
project.

Main figures of the run, against the README's table:

==================================  ==============  ==============================
figure                              r20             README
==================================  ==============  ==============================
setup slack, func SS                +17.5 ps        +17.5 ps
setup slack, shift SS               +1.96 ns        +1.96 ns
hold slack, FF                      +5.8 ps         +5.8 ps
port registers from the mean        24.8 ps         24.8 ps (limit 34)
clock skew, clock slew              40.1, 54.0 ps   not in the table
IR drop, VDD and VSS                0.40%, 0.71%    0.40%, 0.71%
synthesized cells                   93,480          93,480
placed cells                        108,435         108,435
die, core, cell area (um2)          59,270, 57,063, not in the table
                                    17,560
power (sign-off, TT workload)       61.8 mW         not in the table
==================================  ==============  ==============================

The slack, skew and power figures equal those of the ``--record`` run on the
r19 build in the project's checkout, which wrote ``runs/signoff.csv``.

The project's own checks
------------------------

The own checks ran on the r19 build in the project's checkout, whose filled
DEF is the same as r20's, and again in the clone after the command, as
``make signoff`` runs them; the clone's run gave the same figures as far as
it had come when this record was written (slvt_share, gated_flops, port_skew and the pin part of the views check).

===================  ======  ===============================================
check                result  figure
===================  ======  ===============================================
slvt_share           pass    3.9% of cells (limit 28%)
gated_flops          pass    97.5% of flops (limit 90%)
port_skew            pass    measured only: SS ``clk`` 14.0 ps between the
                             port registers, 352.5 ps mean
power_ratios         pass    one in four 38.1%, idle 9.9% (limits 40%, 15%)
latency              pass    pixel 17 cycles for every beat, raw 3
scan-sim             pass    16 chains, 1552 shift cycles at 5.0 ns
fourstate (RTL,      pass    no control output unknown after reset
netlist)
views                fail    pins agree; SS 6 of 3532 arcs off, up to
                             12.1 ps; FF 3 arcs, up to 6.5 ps
===================  ======  ===============================================

The CI flow's own steps ran in the clone too: the flow checks (no router
violation, setup +12.1 ps, hold +6.3 ps in the flow's own timing), the
floorplan and scan check, and the early sign-off run on the placed design
pass.

What was not run
----------------

The lock check had nothing to compare in the clone, which lies outside the
project's folder; in the project's own checkout the lock check passes
(run of the function group, ``PASS lock 2 of 2``). Antenna, rebuilt and
frozen are not applicable (the kit has no antenna rules, no view is
committed, nothing is frozen).
