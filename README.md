# Baranof-LTM

Baranof-LTM is the panorama tone and color harmonizer of our 360-camera SoC.
It sits between the stitcher and the encoder. Each equirectangular pixel is
corrected first for the lens it came from, with a gain and offset per channel
fitted across the seams of the two fisheyes, and then for local tone, with a
gain from a bilateral grid of the previous frame. The ISP-to-encoder raw bus
crosses the block at a fixed latency of three cycles. The block is one flat
ASAP7 level, `baranof_ltm`, at 1.47 GHz, with two pixel lanes and 18 SRAM
macros.

![Routed layout](runs/layout.png)

## Targets and results

**Release 1.2** is the design of commit 7c9133e. It keeps the outline,
pins, constraints, clocks, modes and targets of release 1.1 and changes the
layout scripts and one RTL constant: `REVISION` reads 0x1200. Each macro's
clock lead is set from its own paths, the tree stage balances the port
registers that sign-off counts, cells and flops with slack are sized down
after the repairs, and setup repair keeps 10 ps in hand.
`doc/release_1_2.rst` is its release note, `runs/r31_release_1_2.rst`
the record of its build and `runs/r36_release_1_2_signoff_views.rst` that
of its sign-off run. **Release 1.2 is not signed off**, because its
one-in-four power window draws 52.4% of full load against the
specification's 40% (run r35), a missed target (below and in
`signoff/pending`). The sign-off command itself passed: `make signoff` in a
fresh clone of commit 51e35d0 (the design of 7c9133e, with one SDC view
per mode and the present workload case), with the locked limits beside
it, rebuilt the same filled DEF as run r31 and ended in
`SIGNOFF PASS baranof_ltm: 29 passed` with `--release` (run r36). Of the
project's own checks in that run all passed but the power ratios. Its aims
of less power and fewer cells were missed too.

**Release 1.1** stays buildable from commit c0da77e (`make base BASE=1.1`)
and was signed off in run r27 (`runs/r27_release.rst`, `SIGNOFF PASS`),
with its one-in-four figure (38.8%) measured with the raw bus at one beat
in four in that window; `doc/release_1_1.rst` is its release note.
**Release 1.0** stays buildable from commit 54843f3 and was signed off in
run r22 (`runs/r22_release.rst`, `SIGNOFF PASS`), with its one-in-four
figure (38.3%) measured the same way; `doc/release.rst` is its release
note.

| target | limit | result (release 1.2, runs r31, r35 and r36) | status |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 680 ps | +15.3 ps worst slack (func), +1.85 ns (shift) | met |
| hold at FF and SS, 8 ps uncertainty | 0 ps | +9.6 ps worst slack (FF) | met |
| register-port clock | 5.0 ns | met in both modes | met |
| port budgets (270, 340, 370 ps; 2.0 ns; scan 40%) | locked limits | sign-off's slack, constrained and sdc checks pass | met |
| clock skew at port registers | 5% of the period (34 ps) | 16.7 ps from the mean of 319.8 ps at SS, 10.2 ps at FF (931 port registers, sign-off's clocks check) | met |
| clock slew | 60 ps | 26.7 ps | met |
| modes | func, shift with 16 chains | both timed; 16 chains, 196 spare flops among them | met |
| outline | 2:1, long side west to east, 63% starting utilization | die 341.928 x 173.340 um, core 337.6 x 169.0 um, frozen | met |
| pins by edge, raw bus in bit order west to east | plan | floorplan check passes; LEF, DEF and GDS pins agree | met |
| routing layers | M1 to M7 for signals, M8 and M9 for power | signals on M2 to M7; supply straps on M8 and M9 | met |
| DRC | no class of error beyond a stock block's | 0 judged violations; GDS and database agree | met |
| LVS, equivalence | clean | LVS passes; equivalence proves the routed netlist equal to the RTL | met |
| static IR drop per rail at TT | 3% | 0.66% VDD, 0.63% VSS | met |
| SLVT share | at most 28% of cells | 7.3% | met |
| flops behind clock gates | at least 90% | 97.5% | met |
| idle power, clocks running | at most 15% of full load | 11.5% (run r35) | met |
| one valid pixel in four per lane | at most 40% of full load | 52.4%: 21.49 of 41.00 mW, the raw bus every cycle (run r35) | missed |
| pixel latency without backpressure | at most 20 cycles, fixed | 17 cycles for every beat | met |
| raw pass-through latency | exactly 3 cycles | 3 | met |
| throughput, two lanes | 2000 pixels per 1000 cycles | 2000 | met |
| gate-level runs, mutants | all runs pass; 85% / 70% caught | 24 of 24 runs pass; 26 of 30 and 20 of 20 | met |
| spare cells | about 1.5%, every register within about 25 um of a cluster | 1,638 cells (1.5% of 106,553) | met |
| metal revision | `REVISION` from tie cell pairs, movable in metal | 0x1200; revision bench run passes | met |
| size | about 80,000 placed instances, 18 macros | 92,437 synthesized and 106,553 placed cells, 18 macros | over the plan |

The power windows are three spans of 2,400 cycles in the testbench's
workload case, and the project's power check (`make check-power_ratios`)
takes the standard cells' power at TT in each from a gate-level run of the
routed netlist with its parasitics. Full load offers a pixel beat every
cycle on each lane, an overlap pair every two cycles and a raw beat every
cycle; one in four offers one pixel beat in four cycles per lane, one pair
in eight cycles and a raw beat every cycle; idle offers nothing on any
input, the raw bus included, with the clocks running.

The one-in-four window misses its limit. The raw pass-through runs at full
rate in both windows and draws about 7.4 mW there, 18% of full load: its
822 flops 2.98 mW, and its port buffers, repeaters and clock leaves the
rest (run r35, power by unit). Were every other part of the block to draw
exactly a quarter of its full-load power above idle, the window would still
draw 47%, and 38.5% only with no idle power at all. No change was made to
meet it. The miss stands as a row of the project's own in
`signoff/pending`.

Release 1.2 aimed to take back power and cells on the frozen outline. The
power figures come from the project's power check (gate-level workload run,
TT) on the routed netlist with its parasitics: release 1.1 from run r29,
release 1.2 from the release build of run r31, both with a workload case
whose one-in-four window ran the raw bus at one beat in four; release 1.2
with the present case, the raw bus every cycle in that window, from run
r35 on the same layout.

| figure | release 1.1 | aim of 1.2 | release 1.2 | status |
|---|---|---|---|---|
| standard-cell power, full load | 40.80 mW | at most 38.76 mW | 41.00 mW | missed |
| placed cells | 109,452 | at most 105,452 | 106,553 | missed |
| one pixel in four, raw bus one beat in four, of full load | 38.8% | at most 38.8% | 39.0% | missed |
| idle, of full load | 11.3% | at most 11.3% | 11.5% | missed |
| setup at SS, hold at FF | +24.3 ps, +7.9 ps | at least +10, +5 ps | +15.3 ps, +9.6 ps | met |

| window | release | sequential | combinational | clock | standard cells | macros |
|---|---|---|---|---|---|---|
| full load | 1.1 | 19.50 | 10.10 | 11.20 | 40.80 | 31.40 |
| full load | 1.2 | 19.10 | 10.40 | 11.50 | 41.00 | 31.40 |
| one pixel in four, raw one beat in four | 1.1 | 6.15 | 3.77 | 5.92 | 15.84 | 10.10 |
| one pixel in four, raw one beat in four | 1.2 | 6.03 | 3.87 | 6.07 | 15.97 | 10.10 |
| one pixel in four, raw every cycle (r35) | 1.2 | 8.21 | 6.54 | 6.74 | 21.49 | 10.10 |
| idle | 1.1 | 1.17 | 0.14 | 3.28 | 4.59 | 2.32 |
| idle | 1.2 | 1.14 | 0.18 | 3.39 | 4.71 | 2.32 |

The cells fell by 2,899, most of them hold buffers at the macro inputs
(2,968 to 206), short of the 4,000 aimed at. Power did not fall: the
sequential group is the flops' own clock pins and barely moves with the
layout, and setup repair with 10 ps in hand added 725 repair cells. The
trials of run r30 (macro lead, sizing for power, power-priced placement, a
tree without waiting for the gates, a wider skew limit, flop sizing) found at
best 40.30 mW with ratios of 37.5% and 9.8%, with a tree skew limit of 54 ps,
but on the release netlist that limit put the port registers 34.2 ps from
the mean, over the 34 ps limit (run r31), so the limit stays at 25 ps.
Each missed aim stands as a row of the project's own in `signoff/pending`,
with its best figure; those rows name no sign-off check.

The rehearsal ECO `eco/rev01` moves to the 1.2 base (0x1200 to 0x1201).
The ECO stage now holds every net that an ECO does not edit as a FIXED
wire while the router runs, and `make eco-metal` compares every net of the
ECO's DEF with the base's (`flow/eco_wires.py`): on the 1.2 rehearsal only
the 12 edited nets differ (run r33). Its sign-off on the 1.2 base, recorded with `--record`, ended in `SIGNOFF PASS baranof_ltm_rev01: 29 passed` with the frozen check passing (run r33; the sign-off step run in the working checkout on the release build, not `make rehearsal` from a clean checkout). With the present workload case its bench and power figures were recorded again (run r35); its whole sign-off was not run again.

What stays weak: the DRC deck samples 126 of 630 windows a draw; the
SRAM-pin spacing is decided only by the chip's DRC with the real SRAM
layout; four mutants survive, each listed with its reason in
`tb/README.rst`; the sign-off command's bench takes twelve runs, so the
`revision` run is only in `make bench`; an ECO's new wires still change
the coupling of the nets beside them, and its stage has not met a pin
without access (DRT-1231); the project's port-skew script reads the flow's
extraction, 1.5 ps off sign-off's on 1.2 (runs r33 and r36); the Liberty views
are of the `func` mode only, so scan shift timing at the chip needs the
netlist with the `shift` SDC view; timing, power and drop that touch an
SRAM rest on their typical-only views.

## Building and testing

`make ci` is the test command. It runs what every landing must pass: the
sign-off command's lock, design, bench, coverage and mutant checks, the
layout flow at full size through detailed routing and the ECO stage with its
own checks, the early sign-off run on the placed design, the floorplan and
scan check, and the equivalence of the routed netlist with the RTL.
`make signoff` rebuilds the block from a clean checkout to GDS and hand-off
views (`build/flow/views`: LEF, Liberty at SS and FF, netlist, SPEF, and one
SDC a mode, `baranof_ltm_func.sdc` and `baranof_ltm_shift.sdc`) and runs the
sign-off command with the project's own checks, the views check among them,
which compares each SDC view with its mode's constraints. Other
targets are `make bench` (the thirteen testbench runs), `make units` (the unit
benches), `make cases` (regenerates the test cases from the C model), and
`make synth`, `place`, `cts`, `route`, `eco`, `finish`, `views` and `picture`
for the layout stages, `make base BASE=1.1` to build an earlier release from
its own commit, `make eco-metal ECO=eco/NAME` for a metal-only ECO on the
base release that it names and `make rehearsal` for the rehearsal ECO with its
sign-off.

The project needs the installed `signoff` command (sign-off), the team's
synthesis, layout, simulation and equivalence tools (see `tools/README.rst`),
Verilator, OpenROAD, KLayout, the ASAP7 kit and OpenROAD-flow-scripts'
platform files for it, make and a C compiler.

## Contents

| folder | what it holds |
|---|---|
| `doc/` | specification (`spec.rst`, `units/`), interface, plan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | C reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, unit benches, generated cases, scan and four-state runs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, open items, own checks |
| `runs/` | table of runs and a record of each run that decided something |
