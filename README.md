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

The block is **not signed off**. The sign-off run on the routed design of
run r12 (`runs/r12_signoff.rst`), on the RTL of commit 65515d0, passed
timing at every corner in both modes, LVS, equivalence, crossings,
structure, placement, routing, the grid's connectivity and the bench, and
left open the static drop, the clock skew at the port registers and the
gate-level runs listed in `signoff/pending`, beside the project's own power
ratios. Figures come from run r12 unless the row names another run. The RTL
is frozen since run r12; a later RTL change names its reason from a report,
a review or a failing test.

| target | limit | result | status |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 680 ps | +15.7 ps worst slack (func), +1.62 ns (shift) | met |
| hold at FF and SS, 8 ps uncertainty | 0 ps | +7.6 ps worst slack | met |
| register-port clock | 5.0 ns | met in both modes | met |
| port budgets (270, 340, 370 ps; 2.0 ns; scan 40%) | locked limits | sign-off timing and constraint checks pass | met |
| modes | func, shift with 16 chains | both timed; 16 chains of 1325 or 1326 flops shift intact | met |
| outline | 2:1, long side west to east, 63% starting utilization | core 337.6 x 169.0 um, die 341.9 x 173.3 um, 62.4% | met, frozen |
| pins by edge, raw bus in bit order west to east | plan | floorplan check passes | met |
| routing layers | M1 to M7 for signals, M8 and M9 for power | signals on M1 to M7; supply straps on M9 only | M8 open |
| static IR drop per rail at TT | 3% | VSS 24.2% on M9 straps alone (r12); VDD 7.96%, VSS 7.12% with the M8 mesh (r13a) | open |
| SLVT share | at most 28% of cells | 5.2% | met |
| flops behind clock gates | at least 90% | 96.2% | met |
| idle power, clocks running | at most 15% of full load | 16.9% | open |
| one valid pixel in four per lane | at most 40% of full load | 41.2% | open |
| clock skew at port registers | 5% of the period (34 ps) | 85.3 ps from the mean at SS, 39.8 ps at FF | open |
| pixel latency without backpressure | at most 20 cycles, fixed | 17 cycles for every beat | met |
| raw pass-through latency | exactly 3 cycles | 3 | met |
| throughput, two lanes | 2000 pixels per 1000 cycles | 2000 | met |
| size | about 80,000 placed instances, 18 macros | 127,765 placed cells after the ECO, 18 macros | over the plan |

## Building and testing

`make ci` is the test command. It runs what every landing must pass: the
sign-off command's lock, design, bench, coverage and mutant checks, the
layout flow at full size through detailed routing and the ECO stage with its
own checks, the early sign-off run on the placed design, the floorplan and
scan check, and the equivalence of the routed netlist with the RTL.
`make signoff` rebuilds the block from a clean checkout to GDS and hand-off
views and runs the sign-off command with the project's own checks. Other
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
