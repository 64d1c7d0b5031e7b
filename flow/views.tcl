# Hand-off views of the final layout: abstract, netlist, parasitics, and the
# constraints of each mode

source flow/open.tcl
set clock_tree_built 1
flow_open $build/7_1_fill.odb
file mkdir $build/views

write_abstract_lef $build/views/baranof_ltm.lef
write_verilog -remove_cells $fill(cells) $build/views/baranof_ltm.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/baranof_ltm.spef
# One constraints view per mode: with both modes loaded, write_sdc alone
# writes only the current one
foreach mode {func shift} {
  write_sdc -mode $mode $build/views/baranof_ltm_$mode.sdc
}
