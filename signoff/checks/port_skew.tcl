# Clock insertion delay and skew at the port registers, SS and FF, on the
# routed parasitics, for the integration notes. The sign-off command judges
# port skew against the limit; this script only measures.

set corners {ss LIBS_SLOW ff LIBS_FAST}
set arrival_kind {ss max ff min}

if {[catch {
  define_corners {*}[dict keys $corners]
  dict for {corner libs} $corners {
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design baranof_ltm

  # Pins across a chain of buffers and inverters, forward from a net or back to its driver
  proc is_repeater {pin} {
    regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]
  }
  proc loads_of {net} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[is_repeater $pin]} {
        set out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
        lappend found {*}[loads_of [get_nets -of_objects $out]]
      } else {
        lappend found $pin
      }
    }
    return $found
  }
  proc driver_of {net} {
    set pin [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $pin] != 1} {
      return ""
    }
    if {[is_repeater $pin]} {
      set in [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"]
      return [driver_of [get_nets -of_objects $in]]
    }
    return $pin
  }
  proc port_net {port} {
    set net [get_nets -quiet [get_name $port]]
    if {$net eq ""} {
      error "no net on port [get_name $port]"
    }
    return $net
  }
  proc is_flop {pin} {
    regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]
  }

  # Port registers, with scan and the clocks left out
  set registers {}
  foreach port [get_ports -filter "direction==input"] {
    set name [get_name $port]
    if {[string match scan_* $name] || $name in {clk reg_clk}} {
      continue
    }
    foreach pin [loads_of [port_net $port]] {
      if {[is_flop $pin] && [get_property $pin lib_pin_name] eq "D"} {
        lappend registers [get_name [get_cells -of_objects $pin]]
      }
    }
  }
  foreach port [get_ports -filter "direction==output"] {
    if {[string match scan_* [get_name $port]]} {
      continue
    }
    set pin [driver_of [port_net $port]]
    if {$pin ne "" && [is_flop $pin]} {
      lappend registers [get_name [get_cells -of_objects $pin]]
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no port registers found"
  }
  puts "port_skew [llength $registers] port registers"

  # Routed parasitics and the functional constraints
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Rising arrival at each clock pin, grouped by clock: the latest at SS for
  # setup, the earliest at FF for hold. The worst arrival is taken over both
  # corners, which gives the SS one as the latest and the FF one as the earliest.
  set lines {}
  foreach corner [dict keys $corners] {
    set clocked 0
    foreach clock [all_clocks] {
      set arrivals {}
      foreach register $registers {
        set pin [get_pins -of_objects [get_cells $register] -filter "is_register_clock"]
        if {[get_name [get_property $pin clocks]] ne [get_name $clock]} {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise [dict get $arrival_kind $corner]]
        if {$path eq "NULL"} {
          error "no clock arrival at [get_name $pin]"
        }
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      incr clocked [llength $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      set spread [expr {max($late - $mean, $mean - $early)}]
      lappend lines [format "%s %s: %d registers, insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps, %.1f ps from the mean" \
        $corner [get_name $clock] [llength $arrivals] $mean $early $late [expr {$late - $early}] $spread]
    }
    if {$clocked != [llength $registers]} {
      error "[expr {[llength $registers] - $clocked}] port registers have no clock"
    }
  }
} message]} {
  puts "FAIL port_skew $message"
  exit 1
}

foreach line $lines {
  puts "port_skew $line"
}
puts "PASS port_skew measured [join $lines {; }]"

