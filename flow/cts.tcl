# Clock tree: registers and clock gates only. The macro clock pins wait off the
# tree and are then hung on an early net of it, each macro as early as its own
# write paths need for hold at FF and its setup slack at SS allows.

source flow/open.tcl
flow_open $build/3_4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The driver of a clock net and the branch it belongs to: the clock port or
# the clock gate above it, through buffers only. An inverter ends the search,
# so no sink is ever moved across a change of polarity.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc branch_of {net} {
  while 1 {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![string match BUF* $master]} { return "" }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return "" }
  }
}
# Macro clocks off the tree. Where a macro's own clock gate drives its clock
# pin, the gate's clock pin leaves the tree instead, and the macro stays on
# the gate.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} continue
  set sink $iterm
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm CLK]
    }
  }
  set pin_box [$iterm getBBox]
  lappend macro_clocks [list $inst $sink [$sink getNet] [branch_of [$sink getNet]] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  $sink disconnect
}

# The spare clock gates are sinks of the free branch like every other clock
# gate, so that the tree balances them with the rest; they clock only their own
# two flops, in reset and shift.
set spare_gates 0
foreach inst [$block getInsts] {
  if {![string match $spares(prefix)* [$inst getName]] || ![string match $spares(gate)* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [branch_of $net] ne "clk"} {
    error "cts: spare gate [$inst getName] is not on the core clock"
  }
  incr spare_gates
}
puts "cts: $spare_gates spare gates on the core clock"

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The mean latency of the registers of a clock and the latency at each tree
# buffer's output, at the slow corner of the functional mode
proc latency_at {pin {clock clk} {scene func_slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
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

# Each macro takes the tree buffer of its own branch nearest in latency to
# the target among those within reach of its clock pin
set tree_buffers {}
foreach candidate [$block getInsts] {
  set output ""
  foreach iterm [$candidate getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {![string match BUF* [[$candidate getMaster] getName]]} continue
  set branch [branch_of [$output getNet]]
  if {$branch eq ""} continue
  set latency [latency_at [get_pins [$candidate getName]/[[$output getMTerm] getName]]]
  if {$latency eq ""} continue
  lappend tree_buffers [list $candidate [$output getNet] $latency $branch]
}
puts "cts: [llength $tree_buffers] tree buffers"
foreach entry $macro_clocks {
  lassign $entry inst sink old_net branch pin_x pin_y
  set want $target
  if {$sink ne [$inst findITerm clk]} { set want [expr {$target - $cts(macro_gate_delay)}] }
  set best ""
  set best_cost 1e30
  foreach candidate $tree_buffers {
    lassign $candidate buffer net latency candidate_branch
    if {$candidate_branch ne $branch} continue
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $cts(macro_reach)} continue
    set cost [expr {abs($latency - $want) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $buffer $net $latency $distance]
    }
  }
  # Out of reach of every buffer of its branch: the nearest one serves
  if {$best eq ""} {
    set best_distance 1e30
    foreach candidate $tree_buffers {
      lassign $candidate buffer net latency candidate_branch
      if {$candidate_branch ne $branch} continue
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $buffer $net $latency $distance]
      }
    }
  }
  # A branch without tree buffers keeps the sink on its own net
  if {$best eq ""} {
    $sink connect $old_net
    puts "cts: [$inst getName] stays on [$old_net getName], no tree buffer in its branch"
    continue
  }
  lassign $best buffer net latency distance
  $sink connect $net
  puts [format "cts: %s on %s, %.1f ps at the buffer, %.0f um away" [$inst getName] [$buffer getName] $latency $distance]
}
foreach entry $macro_clocks {
  set old_net [lindex $entry 2]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# Each macro's lead is then set from its own paths. Its write side (inputs)
# needs the lead for hold at FF and pays it in setup at SS, and its read side
# gains it. The gate in front of a macro drives the macro's large clock pin,
# so its delay is measured on the first hang and not assumed.
proc macro_paths {inst} {
  set name [$inst getName]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
  }
  set figures {}
  foreach {scene delay} {func_fast min func_slow max} {
    set path [lindex [find_timing_paths -to $inputs -path_delay $delay -scenes $scene] 0]
    lappend figures [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
  }
  set path [lindex [find_timing_paths -from [get_cells $name] -path_delay max -scenes func_slow] 0]
  lappend figures [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
  return $figures
}
proc clock_driver_latency {net scene} {
  set driver [net_driver $net]
  latency_at [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk $scene
}
foreach entry $tree_buffers {
  lappend tree_buffers_fast [linsert $entry 3 [latency_at [get_pins [[lindex $entry 0] getName]/Y] clk func_fast]]
}
for {set round 1} {$round <= $cts(macro_rounds)} {incr round} {
  set moved 0
  foreach entry $macro_clocks {
    lassign $entry inst sink old_net branch pin_x pin_y
    set pin [get_pins [$inst getName]/clk]
    lassign [macro_paths $inst] hold setup read
    set pin_fast [latency_at $pin clk func_fast]
    set pin_slow [latency_at $pin clk func_slow]
    set room [expr {($setup - $cts(macro_setup_keep)) * $pin_fast / $pin_slow}]
    set surplus [expr {$hold - $cts(macro_hold_aim) - $cts(macro_step)}]
    if {$surplus < -2 * $cts(macro_step)} {
      if {$room < $cts(macro_step)} continue
      set shift [expr {min(-$surplus, $room)}]
    } elseif {$room < 0 && $surplus > 0} {
      set shift [expr {max($room, -$surplus)}]
    } else {
      continue
    }
    puts [format "cts: round %d %s hold %.1f setup %.1f read %.1f, clock %.1f ps at FF, %.1f at SS, wants %.1f ps earlier at FF" \
      $round [$inst getName] $hold $setup $read $pin_fast $pin_slow $shift]
    if {abs($shift) < $cts(macro_step)} continue
    set net [$sink getNet]
    set through [expr {$pin_fast - [clock_driver_latency $net func_fast]}]
    set want [expr {$pin_fast - $shift - $through}]
    set best ""
    set best_cost 1e30
    foreach candidate $tree_buffers_fast {
      lassign $candidate buffer candidate_net latency latency_fast candidate_branch
      if {$candidate_branch ne $branch || $candidate_net eq $net} continue
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $cts(macro_lead_reach)} continue
      set cost [expr {abs($latency_fast - $want) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate_net
      }
    }
    if {$best eq "" || $best_cost > abs($shift)} continue
    $sink connect $best
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} break
}
foreach entry $macro_clocks {
  lassign $entry inst
  lassign [macro_paths $inst] hold setup read
  puts [format "cts: %s at %.1f ps at FF and %.1f at SS, hold %.1f ps, setup %.1f, read %.1f" [$inst getName] \
    [latency_at [get_pins [$inst getName]/clk] clk func_fast] [latency_at [get_pins [$inst getName]/clk] clk func_slow] $hold $setup $read]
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

# Port registers, as the sign-off clocks check counts them
source flow/port_registers.tcl

proc iterm_latency {iterm} {
  latency_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets by branch, each with the latency at its driver's output
proc clock_nets_by_branch {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set branch [branch_of $net]
    if {$branch eq ""} continue
    set latency [iterm_latency $driver]
    if {$latency eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict lappend nets $branch [list $net $latency $x $y]
  }
  return $nets
}

# A port register that arrives late moves to an earlier net of its own
# branch. Where its branch has none early enough, the clock gate above it
# moves instead, with all of that gate's registers. An early register gets
# delay buffers. Every move keeps the sink in its branch, so gating is kept.
proc move_sink {iterm lead nets moved_count} {
  upvar $moved_count moved
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [$iterm getNet]
  set branch [branch_of $net]
  if {$branch eq "" || ![dict exists $nets $branch]} { return 0 }
  set driver [net_driver $net]
  set now [iterm_latency $driver]
  set want [expr {$now - $lead}]
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set best ""
  set best_cost [expr {abs($lead)}]
  foreach candidate [dict get $nets $branch] {
    lassign $candidate other latency x y
    if {$other eq $net} continue
    set taken [expr {[dict exists $moved [$other getName]] ? [dict get $moved [$other getName]] : 0}]
    if {$taken >= $::cts(port_moves_per_net)} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::cts(port_reach)} continue
    set cost [expr {abs($latency + 0.1 * $distance - $want)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $other
    }
  }
  if {$best eq "" || $best_cost > 0.5 * abs($lead)} { return 0 }
  $iterm connect $best
  dict incr moved [$best getName]
  return 1
}

# Port registers behind one clock gate move with it: a gate whose port
# registers arrive late on average moves to an earlier net of its own branch.
proc balance_port_gates {mean} {
  set block [ord::get_db_block]
  set leads [dict create]
  foreach name [port_registers clk func_slow] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set branch [branch_of [$clock_pin getNet]]
    if {$branch in {"" clk reg_clk}} continue
    set latency [iterm_latency $clock_pin]
    if {$latency ne ""} { dict lappend leads $branch [expr {$latency - $mean}] }
  }
  set nets [clock_nets_by_branch]
  set moved [dict create]
  set count 0
  dict for {gate values} $leads {
    set lead [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$lead <= $::cts(port_tolerance)} continue
    incr count [move_sink [[$block findInst $gate] findITerm CLK] $lead $nets moved]
  }
  estimate_parasitics -placement
  return $count
}

proc balance_port_registers {mean allow_moves} {
  set tolerance $::cts(port_tolerance)
  set block [ord::get_db_block]
  set nets [clock_nets_by_branch]
  set moved [dict create]
  set counts {late 0 early 0 left 0}
  foreach name [port_registers clk func_slow] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    if {[branch_of [$clock_pin getNet]] eq "reg_clk"} continue
    set latency [iterm_latency $clock_pin]
    if {$latency eq ""} continue
    set lead [expr {$latency - $mean}]
    if {$lead > $tolerance} {
      if {$allow_moves && [move_sink $clock_pin $lead $nets moved]} {
        dict incr counts late
      } else {
        dict incr counts left
      }
    } elseif {$lead < -$tolerance} {
      set steps [expr {int(ceil(-$lead / $::cts(delay_step)))}]
      for {set step 0} {$step < $steps} {incr step} {
        insert_buffer -buffer_cell $::cts(delay_buffer) -load_pins [get_pins $name/CLK] \
          -buffer_name port_clock_delay -net_name port_clock_delay
      }
      dict incr counts early
    }
  }
  estimate_parasitics -placement
  return $counts
}

lassign [mean_latency clk] mean count
puts "cts: port registers, [balance_port_gates $mean] clock gates moved earlier"
# Moves load the nets they go to, so the second pass only adds delay
foreach {pass allow_moves} {1 1 2 0} {
  set counts [balance_port_registers $mean $allow_moves]
  puts "cts: port registers, pass $pass: [dict get $counts late] moved earlier,\
    [dict get $counts early] delayed, [dict get $counts left] left late"
}

# Port budgets follow the tree from here on
flow_reread_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $place(hold_margin) -setup_margin $place(hold_setup_margin)
detailed_placement
check_placement

estimate_parasitics -placement
flow_report 4_cts
tee -file $build/reports/4_cts_skew.txt -append report_clock_skew
flow_save 4_cts 1
