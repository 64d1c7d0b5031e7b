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

The block is **not signed off**: the sign-off run of the release build
(run r20, `make signoff` in a fresh clone of commit f8d47c7) ends in
`SIGNOFF FAIL` on DRC alone (27 checks passed), and the project's own views
check is open; both stand in `signoff/pending`. **Release 1.0** is the
design of commit f8d47c7 (RTL of 9c8a88a, flow and constraints of 9ba5a15)
with the documents of the commit that carries this README; `doc/release.rst`
is its release note. The figures come from run r19, the routed design that
r20 rebuilt byte for byte, and from the checks of r20
(`runs/r19_coarse_gates.rst`, `runs/r20_release.rst`).

| target | limit | result | status |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 680 ps | +17.5 ps worst slack (func), +1.96 ns (shift) | met |
| hold at FF and SS, 8 ps uncertainty | 0 ps | +5.8 ps worst slack (FF) | met |
| register-port clock | 5.0 ns | met in both modes | met |
| port budgets (270, 340, 370 ps; 2.0 ns; scan 40%) | locked limits | sign-off timing and constraint checks pass | met |
| clock skew at port registers | 5% of the period (34 ps) | 24.8 ps from the mean | met |
| modes | func, shift with 16 chains | both timed; 16 chains of 1455 or 1456 flops shift intact | met |
| outline | 2:1, long side west to east, 63% starting utilization | die 341.928 x 173.340 um, core 337.6 x 169.0 um, frozen | met |
| pins by edge, raw bus in bit order west to east | plan | floorplan check passes; LEF, DEF and GDS pins agree | met |
| routing layers | M1 to M7 for signals, M8 and M9 for power | signals on M2 to M7; supply straps on M8 and M9 | met |
| DRC | no class of error beyond a stock block's | V6.S, M7.W.2 and M4.S.2 markers (run r20) | open |
| static IR drop per rail at TT | 3% | VDD 0.40%, VSS 0.71% through the 24 um pad array | met |
| SLVT share | at most 28% of cells | 3.9% | met |
| flops behind clock gates | at least 90% | 97.5% | met |
| idle power, clocks running | at most 15% of full load | 9.9% | met |
| one valid pixel in four per lane | at most 40% of full load | 38.1% | met |
| pixel latency without backpressure | at most 20 cycles, fixed | 17 cycles for every beat | met |
| raw pass-through latency | exactly 3 cycles | 3 | met |
| throughput, two lanes | 2000 pixels per 1000 cycles | 2000 | met |
| size | about 80,000 placed instances, 18 macros | 93,480 synthesized and 108,435 placed cells, 18 macros | over the plan |

Power at TT from the testbench's workload (the project's power check on the
routed netlist of run r19 with its parasitics), in mW; the macros' figure
rests on their typical-only Liberty views and is an estimate:

| window | sequential | combinational | clock | standard cells | macros | total |
|---|---|---|---|---|---|---|
| full load | 19.20 | 10.10 | 11.00 | 40.30 | 31.40 | 71.8 |
| one pixel in four | 6.08 | 3.77 | 5.50 | 15.35 | 10.10 | 25.5 |
| idle, clocks running | 1.17 | 0.13 | 2.68 | 3.98 | 2.32 | 6.3 |

The coarse clock gate per unit (run r19) closed the power ratios: the
clock tree above the register gates now stops in units without work, and
idle power fell from 16.1% to 9.9% of full load. The views check finds six
Liberty arcs of 3,532 at SS, on four pixel inputs, up to 12.1 ps off the
routed netlist (tolerance 5 ps); their error depends on the input slew and
is not fixed. DRC fails on three rules that
stock blocks do not break: 45,523 V6 spacing and 288 M7 width markers
spread over the core, most likely in the supply grid's via stacks to the M9
straps, and 112 M4 spacing markers. The grid of run r16 had not been
through DRC before r20; no fix has been tried. Every other check of the
sign-off command passes, the gate-level runs, mutants and the record of
the main figures among them.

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
for the layout stages.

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
