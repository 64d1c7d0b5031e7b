# Flops of the final netlist behind an integrated clock gate

if {[catch {
  source signoff/checks/read_netlist.tcl

  # Walk back from a clock pin through buffers and inverters to the first
  # other driver: an ICG output, a top port or other logic.
  proc clock_source {pin} {
    while 1 {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        return none
      }
      if {[get_ports -quiet -of_objects $net] ne ""} {
        return port
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        return none
      }
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {[regexp {^ICG} $master]} {
        return gate
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        return logic
      }
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    }
  }

  set flops 0
  array set sources {gate 0 port 0 logic 0 none 0}
  foreach cell [get_cells *] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    incr flops
    incr sources([clock_source [get_pins -of_objects $cell -filter "is_register_clock"]])
  }
  if {$flops == 0} {
    error "no flops in the netlist"
  }
} message]} {
  puts "FAIL gated_flops $message"
  exit 1
}

set share [expr {100.0 * $sources(gate) / $flops}]
set figure [format "%.1f%% (%d of %d flops; %d from the clock port, %d from other logic, %d with no driver found; limit 90%%)" \
  $share $sources(gate) $flops $sources(port) $sources(logic) $sources(none)]
if {$share >= 90.0} {
  puts "PASS gated_flops $figure"
} else {
  puts "FAIL gated_flops $figure"
  exit 1
}
