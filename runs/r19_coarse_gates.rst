r19: coarse clock gates per unit
================================

Run r18 left the power ratios open: one valid pixel in four per lane drew
40.7% of full load (limit 40%) and idle 16.1% (limit 15%). A breakdown of
r18's idle window by cell (the project's power check with its per-instance
report, TT, gate-level activity of the workload run) showed where the idle
power goes:

=========================  =========  =========  =========
group, mW                  full       quarter    idle
=========================  =========  =========  =========
clock tree buffers         11.58      6.36       4.62
register clock gates       1.56       0.78       0.43
flops                      19.59      6.51       1.67
combinational              9.99       3.73       0.16
=========================  =========  =========  =========

The tree up to the register gates, and the gates themselves, run in every
cycle whether a unit has work or not. The solver, register file and grid
processor had the same flop power in all three windows (0.27, 0.09 and
0.08 mW), so they were idle throughout the workload's windows, and together
with the banks they hold about 40% of the tree's sinks above the register
gates.

Fix
---

Commit 9c8a88a puts a coarse gate above the register gates of the solver,
the register file, the grid processor, each grid bank, the histogram's
update stages, both pairs of lanes and the output store (implementation
plan, Coarse gates). Each enable is the union of the load conditions of the
registers below it. Port registers stay on the free clock.

The first flow on it (build ``gated``, not kept) met timing everywhere but
at the core reset pin, -13.8 ps. The tree's mean latency had risen from
340.5 to 387.9 ps at the clock stage, because the tree balances the branches
behind the coarse gates against the rest, and the reset pin's max delay
ignored the latency at the synchronizer while its input delay counted from
the mean arrival. Commit 9ba5a15 keeps the latency on both ends of that
bound. On that flow the tree's mean is 368.3 ps, no port register was left
late by the clock stage, and the flow's last report has no negative slack
(worst ``clk`` path +12.1 ps).

Results
-------

Power at TT, standard cells, from ``make check-power_ratios``:

==================  ========  ==============  ==============  ==============
run                 commit    full, mW        one in four     idle
==================  ========  ==============  ==============  ==============
r18                 8331b91   42.69           17.38 (40.7%)   6.88 (16.1%)
gated (first flow)  9c8a88a   42.00           16.35 (38.9%)   4.75 (11.3%)
r19                 9ba5a15   40.30           15.35 (38.1%)   3.98 (9.9%)
==================  ========  ==============  ==============  ==============

In r19 the clock group is 11.0 / 5.5 / 2.68 mW (r18: 13.1 / 7.14 / 5.05),
sequential 19.2 / 6.08 / 1.17 mW and combinational 10.1 / 3.77 / 0.13 mW.
Macros are unchanged at 31.4 / 10.1 / 2.32 mW. The power ratio check passes
(``PASS power_ratios full 40.30 mW; quarter 15.35 mW (38.1% of full, limit
40%); idle 3.98 mW (9.9% of full, limit 15%)``).

Other figures of the r19 flow: 93,498 synthesized cells (r17: 94,668),
about 7,060 hold buffers (r17: 10,167), 38,872 um2 of design area at the ECO
stage. The sign-off run of this design is r20.

Function on the new RTL: bench 12 of 12, unit benches 5 of 5, coverage and
mutants pass (26 of 30 and 20 of 20, the same four survivors as before), and
equivalence of the r19 ECO netlist with the RTL proves (exit 0).

Sign-off timing of the r19 build (``signoff run --only
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j
4``): all eight checks pass. Setup +17.5 ps at SS in ``func`` (r18: +1.4)
and +1.96 ns in ``shift``, hold +5.8 ps at FF (r18: +8.9), port registers
within 24.8 ps of the mean (limit 34 ps, r18: 17.1), clock skew 40.1 ps
(r18: 37.4) and clock slew 54.0 ps (r18: 27.7). The slew rose because the
coarse gates drive trees of their own; it stays under the kit's limit of
60 ps with little to spare.
