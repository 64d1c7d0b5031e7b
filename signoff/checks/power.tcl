# Standard-cell power at TT in each window of the workload run

foreach lib [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design baranof_ltm
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Each SAIF covers every net of the design, so the next one replaces all of
# the previous activity.
set out $::env(CHECK_POWER_DIR)
foreach window {full quarter idle} {
  read_saif -scope ltm_tb/dut $out/$window.saif
  report_activity_annotation > $out/$window.annotation.txt
  report_power -format json > $out/$window.power.json
  report_power
}
