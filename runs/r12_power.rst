r12: power ratios on the gate-level workload run
================================================

The power check compares the standard-cell power of three windows of the
testbench's workload run at TT: full load, one frame in four, and idle. Idle
must stay at or below 15% of full load and one-in-four at or below 40%. In
r08 the check could not run, because Verilator stopped with an internal
error (V3Localize) while it built the testbench on the final netlist. We now
run the netlist in the team's simulator (see the tools folder) with the
kit's cell models, in four states from X and with the specify blocks off.

How the check runs
------------------

``make check-power_ratios`` runs three gate-level simulations of the
workload side by side, one for each window. A module bound beside the
testbench waits for its window's start, dumps every signal of the block,
cell ports included, to a VCD, and ends the run at the window's end. The
window times are those of the last bench run on the RTL (the sign-off
report's ``bench_*_from_ns`` and ``bench_*_to_ns`` figures). Each gate-level
run must print the same start figure at the same time, must not report a
bench failure before its window closes, and must finish the window. Then one
timing session a window reads the routed netlist, its SPEF and the
functional constraints at TT, takes the VCD with ``read_vcd``, and writes
the annotation report and ``report_power``. Macro power is left out of the
ratios.

The check fails when a simulation or a power session fails, when a report
cannot be parsed, and when fewer than 95% of the pins take their activity
from the dump. Every pin of the netlist counts, clock pins included.

We ran it on the routed netlist and SPEF of the r10 build::

  make check-power_ratios CHECKS_NETLIST=build/r10/views/baranof_ltm.v \
    CHECKS_SPEF=build/r10/views/baranof_ltm.spef

Results
-------

The check ran and failed on both ratios. The power is that of the standard
cells at TT, from ``report_power`` on the routed r10 netlist with its SPEF:

=========  ==============  ==========  =============  =====  ==============  =======  =====  =======
window     time (ns)       sequential  combinational  clock  standard cells  of full  limit  verdict
=========  ==============  ==========  =============  =====  ==============  =======  =====  =======
full       9,068-10,700    20.00       10.90          14.20  45.10           100%     \-     \-
quarter    30,236-31,868   6.66        4.03           7.90   18.59           41.2%    40%    FAIL
idle       49,277-50,909   1.73        0.16           5.72   7.61            16.9%    15%    FAIL
=========  ==============  ==========  =============  =====  ==============  =======  =====  =======

Power is in mW. The SRAM macros add 73.5 to 73.8 mW in every
window and are not counted. The check's line::

  FAIL power_ratios full 45.10 mW; quarter 18.59 mW (41.2% of full, limit 40%);
  idle 7.61 mW (16.9% of full, limit 15%); pins with activity 100.0%, 100.0%,
  100.0%: quarter, idle

Each dump annotated 454,273 pins, and the annotation report left none
unannotated. All 23,788 clock pins of the flops, latches and clock gates are in
the dumps. The 46,933 internal pins that the Liberty models of the flops and
clock gates declare are not pins of the netlist and are not counted.

Most of the idle power is in the clock network (5.72 of 7.61 mW), which keeps
toggling while the data stands still, and the clock network also holds 7.90
of the 18.59 mW at one frame in four.

Before and after:

==============  ===================================  ===================================
                r08                                  r12 (r10 build)
==============  ===================================  ===================================
simulator       Verilator, internal error in build   the team's simulator, four-state
activity        none                                 one VCD a window, 454,273 pins
verdict         FAIL, not measured                   FAIL, 41.2% and 16.9%
==============  ===================================  ===================================

Run time
--------

The whole target took 23 minutes of wall time (57 minutes of CPU) with three
jobs of one thread each, on a machine shared with a sign-off run:

==========================  ==============  =====================  ==============
step                        full            quarter                idle
==========================  ==============  =====================  ==============
simulation to window end    3 min           15 min                 17.5 min
VCD size                    1.0 GB          413 MB                 114 MB
power session               10 min          7 min                  6 min
==========================  ==============  =====================  ==============

A simulation needs about 0.6 GB and a power session 1.5 GB. About 4 minutes
of each power session go into ``read_vcd``.

What was not run
----------------

The whole workload run was not simulated on the netlist, and the bench's
end-of-run checks (every expected beat seen, latency and throughput) were
not made at gate level. The idle window's run alone takes 17.5 minutes to
reach 50.9 us, and a first version of the check that ran the whole workload
before the windows, to take their times from the netlist itself, would have
doubled the run time. That run was stopped at 31.9 us with no failure, and
its window figures up to there were those of the RTL. Within each window's
run the bench still compares every output beat as it comes out, and none
failed.

The netlist starts from X, and some registers that no reset reaches stay
unknown for a time. In the full-load dump 21,538 of 1,083,185 dumped signals
go through X after the window starts, and 5.8% of all value changes are to
or from X. How the power reader counts those changes was not checked. A
start from random register values was tried and failed at once, because
the bench saw an output beat in the first cycle, before the synchronized
reset had reached the output registers.

Failure seen
------------

The check was run once with the same VCD, the one of the full-load window,
given for all three windows. It read the three dumps, gave the same power
for each, and failed on both ratios::

  FAIL power_ratios full 45.10 mW; quarter 45.10 mW (100.0% of full, limit 40%);
  idle 45.10 mW (100.0% of full, limit 15%); pins with activity 100.0%, 100.0%,
  100.0%: quarter, idle

That run took 28 minutes with one job at a time.
