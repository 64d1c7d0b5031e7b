r18: sign-off run of the release build
======================================

Run r18 is the sign-off run of the routed design of run r17, rebuilt by make
as ``build/flow`` from the flow of commit bd772fc (the build's DEF is the same
as r17's, byte for byte), and judged with the configuration and pending list
of commit 8331b91. It consists of:

- ``signoff run signoff/baranof_ltm.toml -j 4`` (every check);
- the project's own checks run beside it on the same build, as ``make
  signoff`` runs them after the command: ``make -k checks scan-sim fourstate
  fourstate-netlist``. The views check was rerun once its comparison was
  corrected (below).

This is not a run from a fresh clone. The checkout was clean of changes to
anything the build or the command reads, and the stages' input sums matched,
but the build folder had been made in the same checkout. A fresh clone of
commit 4a27ab0 did run ``.ci/run`` to exit 0 in 22 minutes.

Verdict
-------

The run had not ended when this record was committed, because the session
that ran it had to land first. At that point every check that had finished
had passed, the gate-level runs among them, and DRC, mutants, goals,
levels, faults and record were still running or waiting. No verdict of the whole run
is therefore claimed here, and the block is not signed off: the project's own
power ratio and views checks fail, as ``signoff/pending`` lists.

The sign-off command
--------------------

Finished and passed (25): gatesim (24 of 24 gate-level runs), lock, size, placement, structure, design, grid, crossings, lvs, equiv, coverage, electrical, parasitics, corners, slack, macros, rtl, exceptions, constrained, clocks, sdc, power, ir, bench, routing.
Not applicable (3): rebuilt, frozen, antenna (no view listed under rebuilt, nothing
frozen, and the kit has no antenna rules). Failed: none.
Not finished at landing: drc, mutants, goals, levels, faults, record.

The timing figures are those of ``signoff run --only timing`` on the r17
build (the same DEF): setup +1.4 ps at SS in ``func`` and +1.72 ns in
``shift``, hold +8.9 ps at FF, port registers within 17.1 ps of the mean
(limit 34 ps), clock skew 37.4 ps, clock slew 27.7 ps. The drop in this run
is 0.50% (3.5 mV) on VDD and 0.59% (4.2 mV) on VSS, at the 168 and 172 feed
points of the pad array.

Main figures, as ``runs/signoff.csv`` records them with ``signoff run
--record`` (the command writes that file; it is committed as generated):

========================  ==========
figure                    value
========================  ==========
synth_cells               94,668
die_area_um2              59,269.8
core_area_um2             57,062.5
cell_area_um2             17,760.2
========================  ==========

These four came from ``signoff run --only size,placement --record`` on the
same build. The other main figures were not recorded, since the whole run
had not ended.

The project's own checks
------------------------

==================  =======  =========================================================
check               verdict  figure
==================  =======  =========================================================
slvt_share          PASS     6.5% of 111,832 cells (limit 28%)
gated_flops         PASS     96.4% of 23,294 flops (limit 90%)
port_skew           ran      ``clk`` port registers 337.7 ps mean at SS, 21.9 ps skew
views               FAIL     pins agree; FF 3532 arcs within 1.6 ps; SS 1 arc 5.2 ps off
power_ratios        FAIL     one in four 40.7% (limit 40%), idle 16.1% (limit 15%)
latency             PASS     pixel 17 cycles every beat, raw 3 cycles
scan shift          PASS     16 chains of 1455 or 1456 flops shift intact
four-state          PASS     RTL and netlist: 8 control outputs known after reset
==================  =======  =========================================================

Against the README
------------------

Each row of the README's table was compared with the figures above. The README gives the figures above with the same
run names, and lists the power ratios and the views check as open.

The views check
---------------

Its first comparison timed the netlist with the constraints' 5% derates and
the views as they are. Every clock-to-output arc came out 5% apart in both
directions (for example 445.8 ps in the view against 467.8 ps, about
445.5 x 1.05), so the views' output delays are nominal. With both sides
timed without derates, the outputs agreed within 0.6 ps, but every input
setup and hold figure of the view was wider by 16 to 26 ps at SS and 10 to
16 ps at FF. That is about 5% of the data path plus the clock path, so the
views' setup and hold arcs carry the block's derates. The check now times the
netlist's inputs with the derates and its outputs without them, which is what
the views claim to hold, with the same tolerance of 5 ps or 3%. It then
passed at FF (3532 arcs, largest difference 1.6 ps) and missed at SS on one
arc of 3532: ``reg_req`` setup on the rising edge against ``reg_clk`` is
5.2 ps wider in the view. That miss stays in ``signoff/pending``.

Power ratios
------------

The macro clock gates took the SRAMs from 73.5 mW in every window (r12) to
31.4, 10.1 and 2.3 mW (full, one in four, idle), and the standard cells'
ratios moved from 41.2% and 16.9% to 40.7% and 16.1%. The clock tree above
the register clock gates still draws 5.05 of the 6.88 mW at idle. The coarse
gate per unit that would stop it was not built, so the ratios stay open.

Not run
-------

``signoff run --release`` was not tried: it repeats the whole run, and with
the power ratios and the views check open it could not pass. The record
check was not judged against a full ``runs/signoff.csv``.
