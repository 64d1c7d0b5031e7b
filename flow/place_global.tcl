# First global placement, which gives the scan stitch its flop locations

source flow/open.tcl
flow_open $build/2_5_scan_swap.odb

global_placement -density $place(density) -random_seed $place(seed)

flow_save 3_1_global
