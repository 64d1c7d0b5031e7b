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

**Release 1.1** is the design of commit c0da77e: release 1.0 with a
`REVISION` register that a change of metal alone can move, 1,638 spare
cells in the base layers, and a scripted metal-only ECO stage
(`make eco-metal`), on the same outline, clocks, modes and targets.
`doc/release_1_1.rst` is its release note. **Release 1.1 is signed off:**
`make signoff` in a fresh clone of that commit (run r27,
`runs/r27_release.rst`) ended in `SIGNOFF PASS baranof_ltm: 29 passed`,
with every project check passing, and `signoff run --release` on the same
build passed as well. The figures below come from that run and
from run r26 (`runs/r26_spare_reset.rst`), the same layout, whose filled
DEF r27 rebuilt identical byte for byte.

**Release 1.0** stays buildable from commit 54843f3 (RTL of 9c8a88a,
constraints of 9ba5a15, grid and GDS merge of 842d877) and was signed off in
run r22 (`runs/r22_release.rst`, `SIGNOFF PASS`); `doc/release.rst` is its
release note.

| target | limit | result | status |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 680 ps | +24.3 ps worst slack (func), +1.96 ns (shift) | met |
| hold at FF and SS, 8 ps uncertainty | 0 ps | +7.9 ps worst slack (FF) | met |
| register-port clock | 5.0 ns | met in both modes | met |
| port budgets (270, 340, 370 ps; 2.0 ns; scan 40%) | locked limits | sign-off timing and constraint checks pass | met |
| clock skew at port registers | 5% of the period (34 ps) | 14.6 ps from the mean at SS (931 port registers) | met |
| clock slew | 60 ps | 27.0 ps | met |
| modes | func, shift with 16 chains | both timed; 16 chains of 1468 or 1469 flops, 196 spare flops among them | met |
| outline | 2:1, long side west to east, 63% starting utilization | die 341.928 x 173.340 um, core 337.6 x 169.0 um, frozen | met |
| pins by edge, raw bus in bit order west to east | plan | floorplan check passes; LEF, DEF and GDS pins agree | met |
| routing layers | M1 to M7 for signals, M8 and M9 for power | signals on M2 to M7; supply straps on M8 and M9 | met |
| DRC | no class of error beyond a stock block's | no judged marker in 126 sampled windows (r27) | met |
| LVS, equivalence | clean | LVS passes (SRAMs as their LEF pins); equivalence proves all 23,393 registers, the spare flops among them | met |
| static IR drop per rail at TT | 3% | VDD 0.46%, VSS 0.63% through the 24 um pad array | met |
| SLVT share | at most 28% of cells | 4.7% | met |
| flops behind clock gates | at least 90% | 97.5% | met |
| idle power, clocks running | at most 15% of full load | 11.3% | met |
| one valid pixel in four per lane | at most 40% of full load | 38.8% | met |
| pixel latency without backpressure | at most 20 cycles, fixed | 17 cycles for every beat | met |
| raw pass-through latency | exactly 3 cycles | 3 | met |
| throughput, two lanes | 2000 pixels per 1000 cycles | 2000 | met |
| gate-level runs, mutants | all runs pass; 85% / 70% caught | 24 of 24; 26 of 30 and 20 of 20 | met |
| spare cells | about 1.5%, every register within about 25 um of a cluster | 1,638 cells (1.5% of 109,452), every register within 16.5 um | met |
| metal revision | `REVISION` from tie cell pairs, movable in metal | 0x1100; all 32 tie cells in the final database | met |
| size | about 80,000 placed instances, 18 macros | 93,279 synthesized and 109,452 placed cells, 18 macros | over the plan |

Power at TT from the testbench's workload (the project's power check on the
routed netlist of run r27 with its parasitics), in mW; the macros' figure
rests on their typical-only Liberty views and is an estimate:

| window | sequential | combinational | clock | standard cells | macros | total |
|---|---|---|---|---|---|---|
| full load | 19.50 | 10.10 | 11.20 | 40.80 | 31.40 | 72.2 |
| one pixel in four | 6.15 | 3.77 | 5.92 | 15.84 | 10.10 | 26.0 |
| idle, clocks running | 1.17 | 0.14 | 3.28 | 4.59 | 2.32 | 6.9 |

Release 1.1 changed the figures little. The spares and the repair and
clock tree around them add 2.2% to the placed cells and half a point of
utilization. Each cluster's two spare flops hang behind its spare clock
gate, whose enable is the core reset: they load 0 in every reset and then
hold it with their clock stopped, so the sign-off equivalence check proves
them constant, and the spare gates are sinks of the core tree. Two earlier
ways failed: behind a spare gate held off by a constant the flops read as
unclocked (run r23), and on the clock branch of their nearest register the
equivalence check left 142 of them undecided (run r24). Hold repair keeps
20 ps of setup slack, which recovered the setup margin that release 1.0 had
lost to a hold buffer on the `pix_out_tready` path.

The rehearsal ECO `eco/rev01` (metal revision 0x01 and a `RIDGE` reset of
0x0180 from four spare gates) is built and signed off by `make rehearsal`,
outside `make signoff`, and is not released. In a fresh clone of commit
10eef06 (run r28, `runs/r28_rehearsal.rst`) it ended in
`SIGNOFF PASS baranof_ltm_rev01: 30 passed`: its frozen check passed with
no cell added, removed, moved or resized and 12 nets rerouted, and its
setup slack at SS is +23.1 ps.

What stays weak: the DRC deck samples 126 of 630 windows a draw; the
SRAM-pin spacing is decided only by the chip's DRC with the real SRAM
layout; four mutants survive, each listed with its reason in
`tb/README.rst`; the sign-off command's bench takes twelve runs, so the
`revision` run is only in `make bench`; the ECO stage's handling of a pin
without access (DRT-1231) has not met that fault yet; timing, power and
drop that touch an SRAM rest on its typical-only views.

## Building and testing

`make ci` is the test command. It runs what every landing must pass: the
sign-off command's lock, design, bench, coverage and mutant checks, the
layout flow at full size through detailed routing and the ECO stage with its
own checks, the early sign-off run on the placed design, the floorplan and
scan check, and the equivalence of the routed netlist with the RTL.
`make signoff` rebuilds the block from a clean checkout to GDS and hand-off
views and runs the sign-off command with the project's own checks, the views
check among them. Other
targets are `make bench` (the twelve testbench runs), `make units` (the unit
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
