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
repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $place(hold_margin) -setup_margin $place(hold_setup_margin)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
flow_report 5_1_global_route
flow_save 5_1_global_route
