# Reference for the constraints view of one mode: the mode's constraints
# (CHECK_SDC) read alone on the final database, with the clock tree
# propagated as in the views stage, and written out again (CHECK_OUT) by the
# timer that wrote the views. With one mode loaded there is no mode to pick.

if {[catch {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(CHECK_OUT)
} message]} {
  puts "FAIL views_sdc reference of $::env(CHECK_SDC) not written: $message"
  exit 1
}
puts "reference written: $::env(CHECK_OUT)"
