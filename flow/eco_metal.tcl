# Metal-only ECO on the filled database of the release: the connection edits
# of ECO_DIR/edits.tcl, then a reroute of the nets that they change. No cell is
# added, moved, resized or removed, fill included.

source flow/open.tcl
set clock_tree_built 1
set release $build
set build $::env(ECO_BUILD)
set eco_dir $::env(ECO_DIR)
set eco_name [file tail $eco_dir]
file mkdir $build/reports $build/logs
flow_open $release/7_1_fill.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $route(signal_layers) -] bottom top

# Worst slack of each scene and check, in ps, from the end-point report
proc worst_slacks {label} {
  set slacks {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {kind check} {max setup min hold} {
      set file $::build/logs/slack_${label}.txt
      tee -quiet -file $file [list report_checks -scenes $scene -path_delay $kind -group_path_count 1 -format end]
      set channel [open $file]
      set text [read $channel]
      close $channel
      set worst ""
      foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      dict set slacks "$scene $check" $worst
    }
  }
  return $slacks
}

# Timing of the release
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_report eco_before
set slacks_before [worst_slacks before]

# Every cell as it stands now, to prove at the end that none changed
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return $states
}
set cells_before [cell_states]

# Record of the edits
set changed_nets {}
set new_nets {}
set pin_moves {}
set spares_used {}
set released {}

proc mark_changed {net} {
  if {$net ni $::changed_nets} { lappend ::changed_nets $net }
}

# The database refuses to reconnect a pin of a dont_touch cell or net, so
# the edits clear it on exactly what they touch, and it is set again after them.
proc release_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc plain {name} { string map {\\ {}} $name }

# Edit commands for the ECO's edits.tcl

# An instance by its full name, brackets unescaped
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# A register by its name in the RTL; synthesis appends its own suffix after a
# dollar sign
proc eco_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set full [plain [$inst getName]]
    if {$full eq $name || [string first "$name\$" $full] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_net_of {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
  return $net
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  mark_changed $net
  return $net
}

# One pin onto a net, off the net that it was on
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if {$old eq $net} { error "eco: [$inst getName]/$pin is on [$net getName] already" }
  release_touch $inst
  release_touch $net
  set was "(none)"
  if {$old ne "NULL"} {
    release_touch $old
    mark_changed $old
    set was [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
  lappend ::pin_moves "[plain [$inst getName]]/$pin: $was -> [$net getName]"
}

# The net on an output pin, made if the pin drives none
proc eco_output_net {inst pin name} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    set net [eco_new_net $name]
    eco_connect $inst $pin $net
  }
  return $net
}

# Every reading pin of a net onto another net
proc eco_move_loads {from to} {
  set loads {}
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "eco: [$from getName] has no loads to move" }
  foreach iterm $loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $to
  }
  return [llength $loads]
}

# Spares by cluster. A spare is free while each input is on its cluster's tie
# net and its output drives nothing.
proc spare_clusters {} {
  set clusters {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$::spares(prefix)(\[a-z\]\[0-9\]+)_" [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    }
  }
  return $clusters
}

proc spare_free {inst cluster} {
  if {$inst in $::spares_used} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "$::spares(prefix)${cluster}_low")} { return 0 }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { return 0 }
  }
  return 1
}

# Free spares of the given cells, all from the cluster nearest to an
# instance that has them
proc eco_spares {near cells} {
  set best {}
  set best_distance 1e30
  dict for {cluster insts} [spare_clusters] {
    set picked {}
    foreach cell $cells {
      foreach inst $insts {
        if {$inst ni $picked && [string match "${cell}_*" [[$inst getMaster] getName]] && [spare_free $inst $cluster]} {
          lappend picked $inst
          break
        }
      }
    }
    if {[llength $picked] != [llength $cells]} continue
    set total 0.0
    foreach inst $picked { set total [expr {$total + [distance $inst $near]}] }
    if {$total < $best_distance} {
      set best_distance $total
      set best $picked
    }
  }
  if {![llength $best]} { error "eco: no spare cluster has free $cells" }
  foreach inst $best {
    release_touch $inst
    lappend ::spares_used $inst
  }
  return $best
}

# Nets of a tree of buffers and inverters below a root net, each with its
# polarity against the root (1 where inverted)
proc eco_repeater_nets {root} {
  set found [list [list $root 0]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::spares(prefix)* [$inst getName]]} continue
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [list [$out getNet] [expr {$inverted ^ $flip}]]
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# The net with a pin nearest to an instance
proc eco_nearest {nets inst} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set d [distance $iterm $inst]
      if {$d < $best_distance} {
        set best_distance $d
        set best $net
      }
    }
  }
  if {$best eq ""} { error "eco: none of [llength $nets] nets has a pin" }
  return $best
}

# Edits, inside one incremental session of the global router
global_route -start_incremental
source $eco_dir/edits.tcl

# Used spares keep no input on their tie net that the ECO meant to take
foreach inst $spares_used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

foreach object $released { $object setDoNotTouch 1 }

# Only the changed nets lose their wires
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires $changed_nets]
global_route -end_incremental
puts "eco: [llength $pin_moves] pins moved, [llength $spares_used] spares used, [llength $changed_nets] nets changed ($destroyed had wires)"

# Routing. Where the router stops on a pin without an access point (DRT-1231),
# the net on that pin loses its wires too and the route runs again; so do the
# nets at markers left after a route. Cells stay where they are.
proc access_faults {log} {
  set pins {}
  if {[file exists $log]} {
    set channel [open $log]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
      lappend pins $pin
    }
    close $channel
  }
  return [lsort -unique $pins]
}

proc net_of_pin {pin} {
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  if {$owner eq "PIN"} {
    set bterm [$::block findBTerm $term]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$::block findInst $owner]
  if {$inst eq "NULL"} { return NULL }
  set iterm [$inst findITerm $term]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "*srcs:*" $line]} {
      foreach word [regexp -all -inline {net:\S+} $line] {
        set net [$::block findNet [string range $word 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
      }
    }
  }
  close $channel
  return $nets
}

set rerouted {}
proc reroute {nets reason} {
  global_route -start_incremental
  destroy_wires $nets
  global_route -end_incremental
  foreach net $nets {
    if {![dict exists $::rerouted [$net getName]]} { dict set ::rerouted [$net getName] $reason }
  }
}

# Every net that the ECO did not edit keeps its wires: its wire type is FIXED
# while the router runs, so the router routes around it and moves none of it.
# A net that a later round routes again (below) is named in the report, and
# make's eco-wires check compares every other net with the base's DEF.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  if {$net in $changed_nets} { continue }
  lappend held_nets $net [$net getWireType]
  $net setWireType FIXED
}
puts "eco: [expr {[llength $held_nets] / 2}] nets that the ECO did not edit are held as FIXED"

set rounds 4
set clean 0
for {set round 1} {$round <= $rounds} {incr round} {
  set log $build/logs/eco_route_$round.txt
  set failed [catch {
    tee -file $log [list detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $build/reports/eco_drc.rpt -verbose 1]
  } message]
  if {$failed} {
    set nets {}
    foreach pin [access_faults $log] {
      set net [net_of_pin $pin]
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    if {![llength $nets]} { error "eco: detailed route failed: $message" }
    puts "eco: round $round stopped on DRT-1231; [llength $nets] nets lose their wires and are routed again"
    reroute $nets "DRT-1231"
    continue
  }
  set nets [marker_nets $build/reports/eco_drc.rpt]
  if {![llength $nets]} {
    set clean 1
    break
  }
  puts "eco: round $round left markers on [llength $nets] nets, which are routed again"
  reroute $nets "router marker"
}
if {!$clean} { error "eco: router violations left after $rounds rounds, see $build/reports/eco_drc.rpt" }
foreach {net type} $held_nets { $net setWireType $type }
check_antennas -report_file $build/reports/eco_antenna.rpt

# No cell added, moved, resized or removed
set cells_after [cell_states]
set differences {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend differences "$name was $state, is [dict get $cells_after $name]"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} { lappend differences "$name added" }
}
if {[llength $differences]} {
  error "eco: [llength $differences] cells changed, first [lindex $differences 0]"
}

# Timing of the changed design, and the paths through the new nets
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_report eco_after
set slacks_after [worst_slacks after]
set paths $build/reports/eco_paths.txt
file delete $paths
foreach net $new_nets {
  foreach scene {func_slow func_fast} {
    foreach kind {max min} {
      set channel [open $paths a]
      puts $channel "\n$scene [dict get {max setup min hold} $kind] through [$net getName]"
      close $channel
      tee -quiet -append -file $paths [list report_checks -scenes $scene -path_delay $kind \
        -through [get_nets [$net getName]] -format full_clock_expanded]
    }
  }
}

flow_save 7_1_fill 1

# Report of the change
set report [open $build/reports/eco.txt w]
puts $report "ECO $eco_name on $release/7_1_fill.odb"
puts $report "\npins moved: [llength $pin_moves]"
foreach line $pin_moves { puts $report "  $line" }
puts $report "\nspares used: [llength $spares_used]"
foreach inst $spares_used {
  lassign [$inst getLocation] x y
  puts $report [format "  %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "\nnew nets: [llength $new_nets]"
foreach net $new_nets { puts $report "  [$net getName]" }
puts $report "\ndont_touch cleared for the edits and set again: [llength $released]"
foreach object $released { puts $report "  [$object getName]" }
puts $report "\nnets changed, wires destroyed and routed again: [llength $changed_nets]"
foreach net $changed_nets { puts $report "  [$net getName]" }
puts $report "\nnets routed again after a route: [dict size $rerouted]"
dict for {name reason} $rerouted { puts $report "  $name ($reason)" }
puts $report "\nnets held as FIXED during the route: [expr {[llength $held_nets] / 2}]"
puts $report "\nroute rounds: $round, router violations left: 0"
puts $report "cells: [dict size $cells_after], none added, moved, resized or removed"
puts $report "\nworst slack (ps)       before    after"
dict for {key before} $slacks_before {
  puts $report [format "  %-18s %9s %8s" $key $before [dict get $slacks_after $key]]
}
close $report

puts "eco: [dict size $rerouted] more nets routed again, [llength $differences] cells changed, report in $build/reports/eco.txt"
