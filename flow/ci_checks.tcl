# Landing checks on the ECO database, each printed as PASS, PENDING or FAIL.
# A failure whose key (flow:NAME) stands in signoff/pending prints PENDING and
# does not fail the run. CHECK_DB, CHECK_DRC and CHECK_PENDING name other inputs,
# such as deliberately bad ones.

source flow/open.tcl
set clock_tree_built 1
flow_read_views
set checked [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_eco.odb"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$build/reports/6_eco_drc.rpt"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
read_db $checked

# Open items of the flow's own checks
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^flow:(\S+)} $line -> key]} { lappend pending $key }
  }
  close $channel
}

set failures 0
proc verdict {name ok detail} {
  global failures pending
  if {$ok} {
    set word PASS
  } elseif {$name in $pending} {
    set word PENDING
  } else {
    set word FAIL
    incr failures
  }
  puts [format "%-7s flow:%-13s %s" $word $name $detail]
}

# Constraints: every object that the SDC names must exist
with_output_to_variable sdc_text {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}
set unmatched [lsearch -all -inline [split $sdc_text \n] {*not found*}]
flow_read_constraints
verdict constraints [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "[llength $unmatched] unmatched: [lrange $unmatched 0 2]" : "every object in both modes found"}]

# Unconstrained endpoints, both modes. The timer lists input ports that drive
# nothing among them; those are counted apart, since no path ends there.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set unread {}
set counted 0
foreach line [split $setup_text \n] {
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $line -> verb count]} {
    set counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    set port [get_ports -quiet $pin]
    if {[llength $port] && [get_property $port direction] eq "input"} {
      lappend unread $pin
    } else {
      lappend endpoints $pin
    }
  }
}
if {[llength $endpoints] + [llength $unread] != $counted} {
  verdict unconstrained 0 "unread check_setup report: $counted counted, [expr {[llength $endpoints] + [llength $unread]}] listed"
} else {
  verdict unconstrained [expr {![llength $endpoints]}] \
    "[llength $endpoints] endpoints [lrange $endpoints 0 3], [llength $unread] unread inputs"
}

# Macros: fixed, inside the core, on the grid, clear of each other; cells legal
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {$x % $grid || $y % $grid} { lappend problems "$name off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend problems "$name turned [$inst getOrient]" }
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement} message]} { lappend problems "check_placement: $message" }
verdict macros [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[llength $problems] problems: [lrange $problems 0 3]" : "[llength $macros] macros legal, placement clean"}]

# Supplies: every supply pin on a net of its kind, and each grid connected
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set grid_faults {}
foreach net {VDD VSS} {
  with_output_to_variable grid_text { set grid_failed [catch {check_power_grid -net $net} message] }
  if {$grid_failed} { lappend grid_faults "$net: $message" }
}
verdict supply [expr {![llength $open_pins] && ![llength $grid_faults]}] \
  [expr {[llength $open_pins] || [llength $grid_faults] ? "[llength $open_pins] open supply pins [lrange $open_pins 0 2] [lrange $grid_faults 0 1]" : "every supply pin connected, VDD and VSS grids whole"}]

# Routing: every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict unrouted [expr {![llength $unrouted]}] \
  [expr {[llength $unrouted] ? "[llength $unrouted] nets: [lrange $unrouted 0 3]" : "every signal net routed"}]

# Router markers of the last detailed routing
if {![file exists $drc_report]} {
  verdict drc 0 "no report $drc_report"
} else {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  verdict drc [expr {$markers == 0}] "$markers markers in $drc_report"
}

# Slack at the flow's own extraction, worst over both modes and corners
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach {name delay} {setup max hold min} {
  with_output_to_variable slack_text { report_worst_slack -$delay -digits 2 }
  if {![regexp "worst slack $delay (\[-0-9.e+\]+)" $slack_text -> slack]} {
    verdict $name 0 "unread slack report: [string trim $slack_text]"
  } else {
    with_output_to_variable tns_text { report_tns -[expr {$delay eq "min" ? "min" : "max"}] -digits 1 }
    verdict $name [expr {$slack >= 0}] "worst slack $slack ps, [string trim $tns_text]"
  }
}

if {$failures} {
  puts "FAIL ci_checks: $failures checks failed on $checked"
  exit 1
}
puts "PASS ci_checks: $checked"
