# Standard-cell power at TT of one window of the workload run, cell by cell,
# for the report of power by unit (power_units.py)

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
report_power -instances [get_cells *] -digits 6 > $out/$window.cells.txt
