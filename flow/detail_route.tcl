# Detailed routing

source flow/open.tcl
set clock_tree_built 1
flow_open $build/5_1_global_route.odb

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/5_2_antenna.rpt
flow_save 5_2_route 1
