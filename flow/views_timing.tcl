# Timing view of one corner (VIEW_CORNER slow or fast), in a session of its own.
# The constraints are read without set_driving_cell, which would otherwise be
# counted into every arc of the view.

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(LIBS_SLOW) fast $::env(LIBS_FAST)] $corner]

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/7_1_fill.odb
read_spef $build/views/baranof_ltm.spef

# The functional constraints with their sourced files inlined, less the drivers
proc without_drivers {file} {
  set text ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^source (constraints/\S+)} $line -> inner]} {
      append text [without_drivers $inner]
    } elseif {![string match set_driving_cell* $line]} {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set sdc $build/views/func_without_drivers.sdc
set channel [open $sdc w]
puts $channel [without_drivers $::env(SDC_FUNC)]
close $channel

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name baranof_ltm_$corner $build/views/baranof_ltm_$corner.lib
