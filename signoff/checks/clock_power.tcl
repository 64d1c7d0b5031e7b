# Clock group power of one window of the workload run, by part of the tree

foreach lib [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design baranof_ltm
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set out $::env(CHECK_POWER_DIR)
set window $::env(CHECK_WINDOW)
read_vcd -scope ltm_tb/dut $out/$window.vcd

proc master {cell} { get_property $cell ref_name }
proc driver_of {net} {
  set pin [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $pin] != 1} { return "" }
  get_cells -of_objects $pin
}
proc is_repeater {cell} { regexp {^(BUF|INV|HB)} [master $cell] }

# Whether a cell's clock comes from a gate or straight from the port
proc gated {cell} {
  while 1 {
    if {[string match ICG* [master $cell]]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    } else {
      set input [get_pins -of_objects $cell -filter "direction==input"]
    }
    set driver [driver_of [get_nets -of_objects [lindex $input 0]]]
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [master $driver]]} { return 1 }
    if {![is_repeater $driver]} { return 0 }
    set cell $driver
  }
}

# Tree buffers above some gate, found upward from every gate's clock pin
set above [dict create]
foreach gate [get_cells -filter "ref_name=~ICG*"] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater $driver] || [dict exists $above [get_full_name $driver]]} break
    dict set above [get_full_name $driver] 1
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
  }
}

# Parts: the tree above the gates, the gates on the free clock, the gates
# behind other gates, the gated branches and the free branches
set part_of [dict create]
set cells {}
foreach cell [get_cells -filter "ref_name=~ICG* || ref_name=~BUF*"] {
  set name [get_full_name $cell]
  if {[string match ICG* [master $cell]]} {
    set part [expr {[gated $cell] ? "gates behind gates" : "gates"}]
  } elseif {[regexp {^(clkbuf|reg_clk_delay|port_clock_delay)} $name]} {
    if {[gated $cell]} {
      set part "gated branches"
    } elseif {[dict exists $above $name]} {
      set part "tree above the gates"
    } else {
      set part "free branches"
    }
  } else {
    continue
  }
  dict set part_of [string map {\\ {}} $name] $part
  lappend cells $cell
}
sta::redirect_string_begin
report_power -instances $cells -digits 8
set text [sta::redirect_string_end]
set parts [dict create]
set counts [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)$} $line -> internal switching leakage total name]} continue
  set name [string map {\\ {}} $name]
  if {![dict exists $part_of $name]} {
    error "no part for $name"
  }
  set part [dict get $part_of $name]
  dict set parts $part [expr {([dict exists $parts $part] ? [dict get $parts $part] : 0) + $total}]
  dict incr counts $part
}
if {[tcl::mathop::+ {*}[dict values $counts]] != [llength $cells]} {
  error "[llength $cells] clock cells, [tcl::mathop::+ {*}[dict values $counts]] read from the power report"
}
set report [open $out/$window.clock_power.txt w]
foreach part {"tree above the gates" "gates" "gates behind gates" "gated branches" "free branches"} {
  set watts [expr {[dict exists $parts $part] ? [dict get $parts $part] : 0}]
  set count [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}]
  puts $report [format "%s %s: %d cells, %.3f mW" $window $part $count [expr {$watts * 1e3}]]
}
close $report
