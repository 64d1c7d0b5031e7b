# Clock report of the routed design: every clock gate's enable slack at SS,
# the port registers' mean arrival at SS and FF, and what makes up the mean
# arrival at SS

source flow/open.tcl
set clock_tree_built 1
flow_open $build/6_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/port_registers.tcl

set report [open $build/reports/clock.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}

# Enable slack of each gate, setup at SS
set slacks {}
foreach gate [get_cells -filter "ref_name=~ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
  set path [lindex [find_timing_paths -to $enable -path_delay max -scenes func_slow] 0]
  if {$path eq ""} {
    lappend slacks [list [get_name $gate] untimed]
  } else {
    lappend slacks [list [get_name $gate] [format %.1f [get_property $path slack]]]
  }
}
set timed [lsort -real -index 1 [lsearch -all -inline -not -index 1 $slacks untimed]]
set under {50 0 100 0}
foreach entry $timed {
  foreach limit {50 100} {
    if {[lindex $entry 1] < $limit} { dict incr under $limit }
  }
}
say [format "gates %d, enable slack at SS: worst %.1f ps, %d under 50 ps, %d under 100 ps, %d untimed" \
  [llength $slacks] [lindex $timed 0 1] [dict get $under 50] [dict get $under 100] [expr {[llength $slacks] - [llength $timed]}]]
foreach entry $timed {
  puts $report "gate [lindex $entry 0] [lindex $entry 1]"
}

# Arrival midway between early and late, rising edge of clk
proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Each port register's clock path, stage by stage back to the port. A stage
# is a cell and the wire after it. A buffer that drives one other buffer and
# nothing else, and the project's own delay buffers, add delay for balancing.
set registers [port_registers clk func_slow]
foreach scene {func_slow func_fast} {
  set parts {root 0.0 levels 0.0 balancing 0.0 gates 0.0}
  set total 0.0
  set stages 0
  foreach name $registers {
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==CLK"]
    set at [arrival $pin $scene]
    set total [expr {$total + $at}]
    while 1 {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver eq ""} {
        dict set parts root [expr {[dict get $parts root] + $at}]
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
        set part gates
      } else {
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
        if {[regexp {^(reg_clk_delay|port_clock_delay)} [get_name $cell]] ||
            ([llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]])} {
          set part balancing
        } else {
          set part levels
        }
      }
      set before [arrival $input $scene]
      dict set parts $part [expr {[dict get $parts $part] + $at - $before}]
      incr stages
      set at $before
      set pin $input
    }
  }
  set count [llength $registers]
  say [format "%s: %d port registers of clk, mean arrival %.1f ps: route from the root %.1f, tree levels %.1f, balancing %.1f, gates %.1f; %.1f stages on average" \
    $scene $count [expr {$total / $count}] [expr {[dict get $parts root] / $count}] [expr {[dict get $parts levels] / $count}] \
    [expr {[dict get $parts balancing] / $count}] [expr {[dict get $parts gates] / $count}] [expr {double($stages) / $count}]]
}
close $report
