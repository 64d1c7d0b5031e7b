# Final netlist on the SS libraries

foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {![file readable $::env(CHECK_NETLIST)]} {
  error "no netlist $::env(CHECK_NETLIST)"
}
read_verilog $::env(CHECK_NETLIST)
link_design baranof_ltm
