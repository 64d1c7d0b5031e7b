# Clock tree: registers and clock gates only. The macro clock pins wait off the
# tree and are then hung on an early leaf near their channel, about 40 ps ahead
# of the registers, which covers most of the macros' hold time.

source flow/open.tcl
flow_open $build/3_3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins off the tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      set pin_box [$iterm getBBox]
      lappend macro_clocks [list $inst [$iterm getNet] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The mean latency of the registers of a clock and the latency at each tree
# buffer's output, at the slow corner of the functional mode
proc latency_at {pin {clock clk}} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set latency [latency_at $pin $clock]
    if {$latency ne ""} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  list [expr {$sum / max($count, 1)}] $count
}
lassign [mean_latency clk] mean count
set target [expr {$mean - $cts(macro_lead)}]
puts [format "cts: mean register latency %.1f ps over %d registers, macro target %.1f ps" $mean $count $target]

# A tree buffer fed from the clock port through buffers alone, not behind a gate
proc ungated_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set net [$iterm getNet] }
  }
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

# Each macro takes the ungated tree buffer nearest in latency to the target
# among those within reach of its clock pin
set tree_buffers {}
foreach candidate [$block getInsts] {
  set output ""
  foreach iterm [$candidate getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {![ungated_tree_buffer $candidate]} continue
  set latency [latency_at [get_pins [$candidate getName]/[[$output getMTerm] getName]]]
  if {$latency eq ""} continue
  lappend tree_buffers [list $candidate [$output getNet] $latency]
}
puts "cts: [llength $tree_buffers] ungated tree buffers"
foreach entry $macro_clocks {
  lassign $entry inst old_net pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach candidate $tree_buffers {
    lassign $candidate buffer net latency
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $cts(macro_reach)} continue
    set cost [expr {abs($latency - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $buffer $net $latency $distance]
    }
  }
  # Out of reach of every ungated buffer: the nearest one serves
  if {$best eq ""} {
    set best_distance 1e30
    foreach candidate $tree_buffers {
      lassign $candidate buffer net latency
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $buffer $net $latency $distance]
      }
    }
  }
  lassign $best buffer net latency distance
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} { $iterm connect $net }
  }
  puts [format "cts: %s on %s, %.1f ps at the buffer, %.0f um away" [$inst getName] [$buffer getName] $latency $distance]
}
foreach entry $macro_clocks {
  set old_net [lindex $entry 1]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# The register-port tree is far shorter than the core's. Both clocks are timed
# as one in shift mode, so its root waits behind buffers until its registers
# meet the core registers' mean latency; that spares hold buffers on every
# path between the two domains.
set port_net [[$block findBTerm reg_clk] getNet]
lassign [mean_latency reg_clk] port_mean port_count
set inserted 0
while {$port_mean < $mean - $cts(balance_tolerance) && $inserted < 40} {
  insert_buffer -buffer_cell $cts(delay_buffer) -net [$port_net getName] \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  incr inserted
  estimate_parasitics -placement
  lassign [mean_latency reg_clk] port_mean port_count
}
puts [format "cts: reg_clk behind %d delay buffers, mean latency %.1f ps over %d registers" $inserted $port_mean $port_count]

# Port budgets follow the tree from here on
flow_reread_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $place(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
flow_report 4_cts
tee -file $build/reports/4_cts_skew.txt -append report_clock_skew
flow_save 4_cts 1
