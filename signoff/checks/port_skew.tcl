# Clock arrival at the port registers, SS and FF, on the routed parasitics,
# against the mean arrival over all registers that the port budgets count
# from. The sign-off command judges port skew; this script only measures.

set corners {ss LIBS_SLOW ff LIBS_FAST}

if {[catch {
  define_corners {*}[dict keys $corners]
  dict for {corner libs} $corners {
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design baranof_ltm

  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Port registers as the sign-off clocks check counts them, clock by clock
  source flow/port_registers.tcl
  set registers {}
  foreach clock [all_clocks] {
    lappend registers {*}[port_registers [get_name $clock]]
  }
  if {[llength $registers] == 0} {
    error "no port registers found"
  }
  puts "port_skew [llength $registers] port registers"
  set list [open $::env(CHECK_LIST) w]
  puts $list [join $registers \n]
  close $list

  # Rising arrival at each clock pin, grouped by clock, midway between the
  # early and the late arrival at each corner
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
        sta::redirect_string_begin
        set failed [catch {report_arrival -scene $corner -digits 3 $pin} text]
        set report [sta::redirect_string_end]
        if {$failed} {
          error $text
        }
        set text $report
        if {![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {($early + $late) / 2}]
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      incr clocked [llength $arrivals]

      # Port budgets, and sign-off's port skew, count from the mean arrival
      # over all registers of the clock
      set mean [mean_clock_arrival [get_name $clock] $corner]
      set own [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
      set spread [expr {max($late - $mean, $mean - $early)}]
      lappend lines [format "%s %s: mean arrival %.1f ps over all registers; %d port registers from %.1f to %.1f ps (their own mean %.1f), %.1f ps from the mean" \
        $corner [get_name $clock] $mean [llength $arrivals] $early $late $own $spread]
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

