# SLVT share of the final netlist's standard cells

if {[catch {
  source signoff/checks/read_netlist.tcl

  # Tap, fill and decap cells carry no logic and are not counted
  set cells 0
  set slvt 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no standard cells in the netlist"
  }
} message]} {
  puts "FAIL slvt_share $message"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set figure [format "%.1f%% (%d of %d cells, limit 28%%)" $share $slvt $cells]
if {$share <= 28.0} {
  puts "PASS slvt_share $figure"
} else {
  puts "FAIL slvt_share $figure"
  exit 1
}
