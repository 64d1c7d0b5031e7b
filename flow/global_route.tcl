# Global routing on M2 to M7, repair on the routed estimate

source flow/open.tcl
set clock_tree_built 1
flow_open $build/4_cts.odb

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)

# Cells on paths with slack to spare are sized down for power
repair_timing -recover_power $route(recover_power) -setup_margin $route(recover_setup_margin)

repair_timing -hold -hold_margin $place(hold_margin) -setup_margin $place(hold_setup_margin)

# Flops that synthesis or setup repair made larger go back to the smallest
# LVT flop wherever their paths keep the margin. A larger flop draws up to four
# times the power in its clock pin in every enabled cycle. This comes after
# the repairs, which would size the flops up again.
proc flop_slack {name} {
  set worst 1e3
  foreach scene {func_slow shift_slow} {
    set path [lindex [find_timing_paths -from [get_cells $name] -path_delay max -scenes $scene] 0]
    if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}
set resized 0
set kept 0
foreach cell [get_cells -filter "ref_name=~SDFH*"] {
  set master [get_property $cell ref_name]
  if {$master eq $route(flop_cell)} continue
  set name [get_name $cell]
  if {[flop_slack $name] < $route(recover_setup_margin)} {
    incr kept
    continue
  }
  replace_cell $cell $route(flop_cell)
  if {[flop_slack $name] < $route(recover_setup_margin)} {
    replace_cell $cell $master
    incr kept
  } else {
    incr resized
  }
}
puts "route: $resized flops back to $route(flop_cell), $kept kept"
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
flow_report 5_1_global_route
flow_save 5_1_global_route
