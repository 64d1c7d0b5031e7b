# Synthesis of one flat level with gatesyn
# The environment gives SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS, SYNTH_MACRO_LIBS,
# SYNTH_LEFS, SYNTH_OUT and FLOW_THREADS (set in flow/flow.mk and tools/tools.mk).

set out $::env(SYNTH_OUT)
set_thread_count $::env(FLOW_THREADS)

# Libraries, standard cells first since they set the units
read_liberty $::env(SYNTH_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
read_lef $::env(SYNTH_LEFS)

# Cells barred from the netlist
# Flops without a scan twin stay out, because every flop is swapped to SDFH
# after the floorplan. The smallest drive strengths are barred to ease routing.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}

# Leakier twins count as larger, which keeps the SLVT share low. The aim
# keeps 9% of the period free, about what the clock tree's derates, the wires
# and legalization cost after placement (run r07 lost 55 to 60 ps there).
set_layout_estimate -figures {leak_price 0.25 aim 0.91}

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from the register enables, 16 to 64 flops a gate
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16 -max_bits 64

# Design and constraints
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v
