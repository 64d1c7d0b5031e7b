# Filler and decap cells into the gaps of the rows

source flow/open.tcl
set clock_tree_built 1
flow_open $build/6_eco.odb

filler_placement $fill(cells)
global_connect
check_placement

flow_save 7_1_fill 1
