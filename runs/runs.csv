run,netlist,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,cells,note
r01,first full RTL,synthesis,-103,,,,,35158,97060,estimate at SS with layout figures; 21159 registers; SLVT 9.3%
r02,first full RTL,placement,-43.6,-7700,,,,38210,117020,SS func with 5% OCV and 20.4 ps uncertainty; ideal clocks; SLVT 21.9%
r03,first full RTL,clock tree,-75.8,-54069,0.0,,,39155,126582,propagated clocks; 6540 hold buffers; SLVT 16.2%
r04,first full RTL,detailed route,-83.8,-34720,0.0,0,23140,39488,130846,GRT estimate; all DRC markers on the M8 and V8 supply straps
r05,first full RTL,clock tree,-70.2,-46310,-83.1,,,39338,128622,register-port tree delayed to the core latency; 9030 hold buffers; hold miss at scan_in[0]
r06,first full RTL,ECO,-92.8,-47195,0.0,0,0,39607,133070,M9-only grid; extracted; 333 hold buffers in the ECO
r07,first full RTL,placement,-49.4,-11617,,,,38147,116413,scan_in[0] timed against reg_clk; SLVT 19.7%
r07,first full RTL,clock tree,-71.4,-30736,0.0,,,39200,126582,clk latency 356-367 ps; skew 10.3 ps; reg_clk behind 16 buffers
r07,first full RTL,ECO,-71.3,-34253,0.0,0,0,39650,134021,extracted; 11185 hold buffers in all; three markers cleared by moving two cells
r08,integrated RTL,synthesis,-8,,,,,34723,93153,estimate; 21211 registers in 454 clock gates (96% gated); SLVT 6.9%
r08,integrated RTL,placement,5.3,0,,,,37461,109113,SLVT 14.0%
r08,integrated RTL,clock tree,-43.6,-4598,0.0,,,38456,118806,clk latency 322-335 ps; skew 13.2 ps; reg_clk behind 12 buffers
r08,integrated RTL,global route,-2.7,-10.5,0.0,0,,,122662,4728 gcell edges over the adjusted capacity with free tracks
r08,integrated RTL,ECO,-0.01,-0.01,0.0,0,0,,125503,extracted; 13865 hold buffers in all
r08,integrated RTL,sign-off timing,5.8,0,7.6,,,,125503,signoff --only slack/clocks/electrical: setup at SS and hold at FF on extracted wires; slack and electrical pass
r09,integrated RTL,synthesis,-124,-7183,,,,35182,94216,estimate with the 91% aim; 22856 registers
r09,integrated RTL,placement,29.6,0,,,,37932,108522,SLVT 10.3%
r09,integrated RTL,clock tree,2.4,0,0.0,,,39190,120917,SLVT 7.5%
r09,integrated RTL,global route,11.3,0,0.0,,,39474,125035,4080 hold buffers
r09,integrated RTL,ECO,6.7,0,7.9,,0,39655,128145,extracted; 3110 hold buffers; landing checks pass with flow:unconstrained pending
r13a,integrated RTL,power grid,,,,,0,,,M8 straps of 0.12 um between the rails tie the 12 um M9 straps; both nets connected
r13a,integrated RTL,ECO,11.3,0,9.6,,0,39571,127805,extracted; router markers 0 after routing and after the ECO; drop estimate VSS 7.0% VDD 7.8%
r13a,integrated RTL,sign-off drop,,,,,,,,signoff --only grid and ir: grid passes; static drop VDD 7.96% VSS 7.12% at the east table SRAM
r13b,integrated RTL,power grid,,,,,0,,,M9 straps every 6 um for each net over the r13a mesh; both nets connected
r13b,integrated RTL,ECO,12.3,0,7.8,,0,39693,129164,extracted; router markers 0 after routing and after the ECO; drop estimate VSS 4.7% VDD 4.7%
r11,aimed synthesis,synthesis,28,,,,,35353,95960,estimate with the 91% aim; 23294 registers
r11,aimed synthesis,ECO,0.0,0,0.0,0,0,,131113,3640 hold buffers in the ECO; sign-off stopped after structure and crossings failed on the configuration
r12,final RTL,ECO,15.7,0,7.6,0,0,39610,127765,sign-off: slack LVS equivalence crossings pass; drop VSS 24.2% and port skew 85.3 ps open
r15,final RTL,sign-off drop,,,,,,,,signoff --only power and ir: VDD 4.88% (34.2 mV) VSS 4.88% (34.1 mV) at the east table SRAM; 32 feed points a rail at 40 um
r16,final RTL,power grid,,,,,0,,,M9 straps of 1.4 um every 4.8 um a net; rail stacks six cuts across; 24 um pad array of 15 x 8 gives 168 VDD and 172 VSS feed points
r16,final RTL,global route,-0.5,-0.5,0.0,,,,,32 gcells over the adjusted capacity (r15: 7944)
r16,final RTL,ECO,2.5,0,10.2,,0,39654,127086,flow report at SS and FF; router markers 0 after routing and after the ECO
r16,final RTL,sign-off drop,,,,,,,,signoff --only power ir routing grid macros: VDD 1.11% (7.8 mV) VSS 2.13% (14.9 mV) at the histogram SRAMs; routing grid macros pass
r15,final RTL,ECO,12.3,0,7.8,,0,,129182,flow report of the base build (commit 0a4391f); 18250 hold buffers of which most serve scan inputs
r17,macro clock gates,synthesis,,,,,,35227,94686,18 macro clock gates kept by synthesis
r17,macro clock gates,ECO,1.27,0,9.04,,0,,120233,flow report; 10167 hold buffers; 0 unconstrained endpoints
r17,macro clock gates,sign-off timing,1.4,0,8.9,,,,,signoff --only timing: slack corners parasitics electrical sdc constrained exceptions pass; port skew 17.1 ps (limit 34)
r18,macro clock gates,sign-off,1.4,0,8.9,,,17760,111832,signoff: every finished check passes (ir 0.50%/0.59%, port skew 17.1 ps); gatesim drc mutants unfinished at landing; own checks power_ratios 40.7%/16.1% and views 1 arc of 3532 fail
r19,coarse clock gates,synthesis,,,,,,35180,93498,commit 9ba5a15; 23294 registers
r19,coarse clock gates,ECO,12.1,0,26.1,,0,38872,116836,flow report; about 7060 hold buffers; tree mean 368.3 ps at the clock stage
r19,coarse clock gates,sign-off timing,17.5,0,5.8,,,,,signoff --only timing group: all 8 pass; port skew 24.8 ps (limit 34); clock skew 40.1 ps; clock slew 54.0 ps; power_ratios 38.1%/9.9% pass
r20,coarse clock gates,sign-off,17.5,0,5.8,,45923,17560,108435,make signoff in a fresh clone of f8d47c7: SIGNOFF FAIL on drc alone (V6.S 45523; M7.W.2 288; M4.S.2 112 in 126 of 630 windows); 27 passed; --release fails the same; own checks pass but views
r21,grid via stacks,ECO,5.7,0,25.7,,0,38788,115438,flow report of commit 842d877 (stacks at 0.1 um cut pitch and five cuts; SRAM cells empty in the GDS)
r21,grid via stacks,sign-off checks,11.3,0,8.8,,0,17476,107055,signoff --only drc lvs ir grid macros routing: all pass but the three DRC pending rows with nothing under them; --only size placement routing power slack constrained exceptions --record: all pass; IR 0.42%/0.63%; own checks all pass; views within 0.6 ps
r22,release 1.0,sign-off,11.3,0,8.8,,0,17476,107055,make signoff in a fresh clone of 54843f3: SIGNOFF PASS (28 passed; 6 N/A); --release on the same build: SIGNOFF PASS; port skew 15.9 ps; clock slew 33.1 ps; IR 0.42%/0.63%; own checks pass
r23,spares and revision,sign-off checks,20.0,0,9.5,,0,17780,109360,flow of commits b3ec46b and e91a042: 1638 spares (98 main and 38 channel clusters); spare flops behind a spare gate fail the early constrained check; on the free clock power one-in-four 40.9%; on the nearest register's branch 39.1% and idle 11.5%; --record of size placement routing power slack constrained exceptions: all pass
r24,release 1.1,sign-off,20.0,0,9.5,,0,17780,109360,make signoff in a fresh clone of 59a966d: SIGNOFF FAIL (28 passed; equiv: 142 spare flops undecided); DEF identical to r23; port skew 18.9 ps; clock slew 50.2 ps; IR 0.42%/0.63%; DRC 0 judged
r25,rehearsal ECO rev01,sign-off,20.0,0,9.5,,0,17780,109360,make rehearsal in a fresh clone of bce5852: frozen passes (0 cells added removed moved resized; 12 nets rerouted); SIGNOFF FAIL on equiv (the same 142 spare flops) and record (no rev01 row)
r26,spare flops cleared by reset,sign-off checks,24.3,0,7.9,,0,17796,109452,flow of commits d73905c and c0da77e: spare gates enabled by the core reset; hung after the tree (first build) equiv passes but clocks fails on port skew 41.3 ps; as tree sinks (kept) equiv clocks electrical pass; port skew 14.6 ps; clock slew 27.0 ps; power 38.8%/11.3%; --record of size placement routing power slack constrained exceptions: all pass
r27,release 1.1,sign-off,24.3,0,7.9,,0,17796,109452,make signoff in a fresh clone of c0da77e: SIGNOFF PASS (29 passed; 5 N/A); DEF identical to r26; port skew 14.6 ps; clock slew 27.0 ps; IR 0.46%/0.63%; DRC 0 judged; own checks pass; --release on the same build: SIGNOFF PASS
r28,rehearsal ECO rev01,sign-off,23.1,0,7.9,,0,17796,109452,make rehearsal in a fresh clone of 10eef06: SIGNOFF PASS baranof_ltm_rev01 (30 passed); frozen passes (0 cells added removed moved resized; 12 nets rerouted)
r29,release 1.1 baseline,flow rebuild,18.6,0,,,0,17796,109452,flow of 2a11c3a (design of c0da77e) rebuilt; DEF equal to the 1.1 base built from c0da77e; cells by group; clock power by part; port-skew script equals sign-off's clocks check within 0.1 ps
r30,release 1.2 trials,ECO stage,,0,,,0,,106352,twelve trial builds on the 1.1 netlist: macro lead per macro; sizing; power-priced placement; tree without insertion delay; skew limits 25 40 54 ps; flop sizing; best power 40.30 mW (t11) best cells 106351 (t4)
r31,release 1.2,sign-off partial,15.3,0,9.6,,0,17475,106553,build of 7c9133e; record run of size placement routing power slack constrained exceptions bench; sign-off run not ended at this commit (20 checks passed); own checks pass; power 41.00 mW 39.0% 11.5%
r33,release 1.2,sign-off,15.3,0,9.6,,0,17475,106553,make signoff (--release) in a fresh clone of aa00f68 (design of 7c9133e): SIGNOFF PASS (29 passed; 5 N/A); DEF identical to r31; port skew 16.7 ps from 319.8 ps; slew 26.7 ps; IR 0.66%/0.63%; DRC 0 judged; own checks pass (power ratios with the raw bus one beat in four in the one-in-four window; the locked workload case runs it every cycle); ECO stage holds unedited nets (eco_wires 0 unedited differ); 1.1 base DEF b28b68f5 again
r34,rehearsal ECO rev01 on 1.2,sign-off,15.3,0,9.6,,0,17475.5,106553,ECO stage with unedited nets held (e7f2944) on the r31 build; eco_wires 12 nets differ all edited; signoff --record: SIGNOFF PASS baranof_ltm_rev01 (29 passed); frozen 9 of 9; rev01 rows of signoff.csv now from the 1.2 base
r35,release 1.2,views and power windows,15.3,0,9.6,,0,17475,106553,flow of the release 1.2 design rebuilt (DEF equal to r31); one SDC view per mode; views_sdc passes both modes and fails the old single file; workload case with raw every cycle in the one-in-four window: 41.00 mW full; 21.49 mW one in four (52.4%; limit 40% missed); 4.71 mW idle (11.5%); raw pass-through about 7.4 mW at full rate
r36,release 1.2,sign-off,15.3,0,9.6,,0,17475,106553,make signoff in a fresh clone of 51e35d0 (design of 7c9133e; SDC views by mode; workload raw every cycle in the one-in-four window): SIGNOFF PASS (29 passed; --release); DEF identical to r31; power 64.05 mW recorded in r35 matched; own checks pass but power_ratios (one in four 52.4%; limit 40%)
