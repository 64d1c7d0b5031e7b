# Hand-off views of the final layout: abstract, netlist, parasitics, constraints

source flow/open.tcl
set clock_tree_built 1
flow_open $build/7_1_fill.odb
file mkdir $build/views

write_abstract_lef $build/views/baranof_ltm.lef
write_verilog -remove_cells $fill(cells) $build/views/baranof_ltm.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/baranof_ltm.spef
write_sdc $build/views/baranof_ltm.sdc
