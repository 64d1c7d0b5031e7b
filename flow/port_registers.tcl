# Port registers of a clock: the registers at the ends of timed paths from the
# input ports and at the starts of timed paths to the output ports, through
# logic as well as repeaters, scan ports included. The reset pins are left
# out, since each goes into a synchronizer whose first stage is a crossing.

proc port_registers {clock {scene ""}} {
  set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set clock_ports {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] in [concat {rst_n reg_rst_n} $clock_ports]} continue
    lappend inputs $port
  }

  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$scene_args] {
    if {[get_property $path endpoint_clock] eq "" || [get_name [get_property $path endpoint_clock]] ne $clock} continue
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set registers [get_name $cell] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$scene_args] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    if {[get_name [get_property $path startpoint_clock]] ne $clock} continue
    dict set registers [get_name $cell] 1
  }
  lsort [dict keys $registers]
}
