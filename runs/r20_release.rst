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

At the time of this record the run had not ended. Every check that had
finished had passed, and drc, mutants, levels, goals, faults and record were
still running or waiting, in the run and in the ``--release`` run beside it.
No verdict of the whole run is claimed here, so the block is not signed off,
and ``signoff/pending`` lists the one own check that fails (views).

The sign-off command
--------------------

Finished and passed (24): size, placement, structure, design, grid,
crossings, lvs, equiv, bench, coverage, macros, rtl, electrical, parasitics,
slack, corners, power, exceptions, constrained, clocks, sdc, ir, routing,
gatesim (24 of 24 gate-level runs). Not applicable (4): lock (no
``../shared/lock`` beside the clone), frozen, rebuilt, antenna. Failed: none.
Not finished at the time of this record: drc, mutants, levels, goals,
faults, record.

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
DEF is the same as r20's; at the time of this record the clone's own run of
them, which ``make signoff`` starts after the command, had not begun.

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
