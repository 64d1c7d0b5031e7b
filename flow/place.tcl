# Timing-driven placement with the scan chains in, port buffers, repair of
# slew, load and setup, then legal placement

source flow/open.tcl
flow_open $build/3_3_scan_stitch.odb

global_placement -timing_driven -incremental -density $place(density) -random_seed $place(seed)

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
flow_report 3_4_place
flow_save 3_4_place 1
