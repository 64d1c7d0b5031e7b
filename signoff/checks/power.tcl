# Standard-cell power at TT in one window of the workload run

foreach lib [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design baranof_ltm
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out $::env(CHECK_POWER_DIR)
set window $::env(CHECK_WINDOW)
read_vcd -scope ltm_tb/dut $out/$window.vcd
report_activity_annotation > $out/$window.annotation.txt
report_power -format json > $out/$window.power.json
report_power
