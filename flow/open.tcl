# Reading the views, a checkpoint and the constraints of both modes

source flow/settings.tcl

# The two corners share cell names; the scenes pick their own delays
suppress_message STA 9719

proc flow_read_views {} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Both modes at the slow and the fast corner; the macros have one view for both
proc flow_read_constraints {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  set slow [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)]
  set fast [concat $::env(LIBS_FAST) $::env(MACRO_LIBS)]
  define_scene func_slow -mode func -liberty $slow
  define_scene func_fast -mode func -liberty $fast
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  source $::platform/setRC.tcl
  # Clock nets are routed on the upper layers, so they get M5's values
  # instead of the platform's 51 ohm per um.
  set_wire_rc -clock -layer $::cts(clock_layer)

  set_dont_use $::dont_use
  unset_dont_use $::dont_use_except
}

proc flow_open {checkpoint} {
  flow_read_views
  if {[file extension $checkpoint] eq ".v"} {
    read_verilog $checkpoint
    link_design $::top
  } else {
    read_db $checkpoint
  }
  flow_read_constraints
}

# Constraints again behind the clock tree, so that port budgets follow it
proc flow_reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}

# Tie cells that the clean-ups keep: the revision bits, whose idle cell of each
# pair drives nothing, and the spares' own ties
proc kept_tie {inst} {
  set name [$inst getName]
  expr {[string match $::revision(cells) $name] || [string match $::spares(prefix)* $name]}
}

proc flow_save {name {def 0}} {
  write_db $::build/$name.odb
  if {$def} {
    write_def $::build/$name.def
  }
}

# Share of SLVT cells among the standard cells
proc report_vt_mix {} {
  set counts {L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  puts [format "cells %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}

proc flow_report_body {} {
  report_design_area
  report_vt_mix
  report_wns
  report_tns
  report_wns -min
  report_tns -min
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "scene $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
  report_checks -scenes func_slow -path_delay max -group_path_count 10 -format end
  report_checks -scenes func_slow -path_delay max -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc flow_report {name} {
  file mkdir $::build/reports
  tee -file $::build/reports/$name.txt flow_report_body
}
