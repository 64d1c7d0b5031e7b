# Placed design against the floorplan and scan targets: outline and utilization,
# keep-outs, pin sides and layers, macro orientation and position, scan chains,
# spare clusters and routing layers. Prints PASS or FAIL for each and exits 1 on any failure.
# CHECK_DB names another database to check, such as a deliberately bad one.

source flow/open.tcl
flow_read_views
set checked [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_4_place.odb"}]
read_db $checked

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}
proc um {value} { expr {$value / $::dbu} }

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]

# Outline: 2:1, long side west to east, and the specified starting utilization
verdict outline [expr {abs($core_w / $core_h - $floorplan(aspect)) < 0.02}] \
  [format "core %.1f x %.1f um, aspect %.3f" $core_w $core_h [expr {$core_w / $core_h}]]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $fixed_area) / ($core_w * $core_h)}]
verdict utilization [expr {$floorplan(utilization) == 0.63 && $utilization < 0.85}] \
  [format "starting target %.0f%%, now %.1f%% with repair" [expr {100 * $floorplan(utilization)}] [expr {100 * $utilization}]]

# Macros: twelve in the south row flush with the core edge, six in the north
# row flush with it in the east half; each pair faces its channel
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName] [$inst getPlacementStatus]]
  if {[um [$box yMin]] < ($core_ly + $core_uy) / 2} { lappend south $entry } else { lappend north $entry }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
set problems {}
foreach row [list $south $north] side {south north} count {12 6} {
  if {[llength $row] != $count} { lappend problems "$side row has [llength $row] macros" ; continue }
  foreach {left right} $row {
    lassign $left lx1 ly1 lx2 ly2 lorient lname lstatus
    lassign $right rx1 ry1 rx2 ry2 rorient rname rstatus
    if {$lorient ne "MY" || $rorient ne "R0"} { lappend problems "$lname/$rname oriented $lorient/$rorient" }
    set channel [expr {$rx1 - $lx2}]
    set wanted [expr {[string match $floorplan(gain_pattern) $lname] ? $floorplan(gains_channel) : $floorplan(pair_channel)}]
    if {abs($channel - $wanted) > 0.5} { lappend problems [format "%s channel %.1f um, not %.1f" $lname $channel $wanted] }
    foreach edge [list $ly1 $ry1] top [list $ly2 $ry2] {
      if {$side eq "south" && ($edge < $core_ly - 0.001 || $edge > $core_ly + 0.05)} { lappend problems [format "%s bottom %.3f, core %.3f" $lname $edge $core_ly] }
      if {$side eq "north" && ($top > $core_uy + 0.001 || $top < $core_uy - 0.05)} { lappend problems [format "%s top %.3f, core %.3f" $lname $top $core_uy] }
    }
    if {$side eq "north" && $lx1 < ($core_lx + $core_ux) / 2} { lappend problems "$lname west of the centre" }
    if {$lstatus ni {FIRM LOCKED COVER} || $rstatus ni {FIRM LOCKED COVER}} { lappend problems "$lname not fixed" }
  }
}
verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [lrange $problems 0 5] : "12 south and 6 north in facing pairs"}]

# Keep-outs: no cell within a macro's halo, and the channel mouths blocked
set intruders 0
set halo [expr {$floorplan(macro_halo) - 0.01}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro [concat $south $north] {
    lassign $macro mx1 my1 mx2 my2
    if {[um [$box xMax]] > $mx1 - $halo && [um [$box xMin]] < $mx2 + $halo &&
        [um [$box yMax]] > $my1 - $halo && [um [$box yMin]] < $my2 + $halo} {
      incr intruders
      break
    }
  }
}
set mouths [llength [$block getBlockages]]
verdict keepouts [expr {$intruders == 0 && $mouths >= 9}] "$intruders cells in macro halos, $mouths mouth blockages"

# Pins: side and layer by interface; raw bus at equal heights in bit order
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}
set die [$block getDieArea]
set sides {west {^(raw_in_|reg_|scan_)} east {^raw_out_} north {^(pix_in_|ovl_in_|clk$|rst_n$)} south {^pix_out_}}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set where [pin_place $name]
  if {![llength $where]} { lappend problems "$name unplaced"; continue }
  lassign $where layer x y
  set side ""
  if {abs($x - [um [$die xMin]]) < 0.5} { set side west }
  if {abs($x - [um [$die xMax]]) < 0.5} { set side east }
  if {abs($y - [um [$die yMax]]) < 0.5} { set side north }
  if {abs($y - [um [$die yMin]]) < 0.5} { set side south }
  set wanted ""
  dict for {edge pattern} $sides { if {[regexp $pattern $name]} { set wanted $edge } }
  if {$side ne $wanted} { lappend problems "$name on $side, not $wanted" }
  set layers [expr {$side in {west east} ? $pins(horizontal_layers) : $pins(vertical_layers)}]
  if {$layer ni $layers} { lappend problems "$name on $layer" }
}
set last -1
foreach bit [concat [lmap i [lsort -integer [lmap b [lsearch -all -inline -glob [lmap t [$block getBTerms] {$t getName}] raw_in_data*] {regsub {.*\[(\d+)\]} $b {\1}}]] {set i}]] {
  set west [lindex [pin_place "raw_in_data\[$bit\]"] 2]
  set east [lindex [pin_place "raw_out_data\[$bit\]"] 2]
  if {abs($west - $east) > 0.05} { lappend problems "raw bit $bit at $west west and $east east" }
  if {$west <= $last} { lappend problems "raw bit $bit out of order" }
  set last $west
}
verdict pins [expr {![llength $problems]}] [expr {[llength $problems] ? [lrange $problems 0 5] : "[llength [$block getBTerms]] ports on their sides and layers"}]

# Scan: 16 chains from scan_in to scan_out, through every scan flop, balanced to one
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
set flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops } }
set lengths {}
set problems {}
for {set k 0} {$k < $scan(chains)} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$k\]"} break
    set inst [driver_of $net]
    if {$inst eq ""} { lappend problems "chain $k broken after $length flops"; break }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      if {$length == 1 && [string match $scan(first_stage) [$inst getName]]} { lappend problems "chain $k ends on [$inst getName]" }
      set input SI
    } elseif {[string match DLL* $master] || [string match BUF* $master] || [string match HB* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set input [expr {[string match DLL* $master] ? "D" : "A"}]
    } else {
      lappend problems "chain $k passes [$inst getName] ($master)"; break
    }
    set net "NULL"
    foreach iterm [$inst getITerms] { if {[[$iterm getMTerm] getName] eq $input} { set net [$iterm getNet] } }
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != $flops} { lappend problems "$stitched of $flops scan flops in chains" }
if {$longest - $shortest > 1} { lappend problems "chains from $shortest to $longest flops" }
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match $spares(prefix)* [$inst getName]]} { incr spare_flops }
}
verdict scan [expr {![llength $problems]}] [expr {[llength $problems] ? [lrange $problems 0 5] : "$scan(chains) chains of $shortest to $longest flops, $spare_flops spare flops among them"}]

# Spares: fixed clusters of their own cells, about 1.5% of the cells, with
# every register near one
set clusters [dict create]
set cells 0
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  set name [$inst getName]
  if {![string match $spares(prefix)* $name]} continue
  if {![regexp "^$spares(prefix)(\[a-z\]\[0-9\]+)_" $name -> cluster]} { lappend problems "$name has no cluster"; continue }
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "$name not fixed" }
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster [list [um $x] [um $y]]
}
set centres {}
set spare_cells 0
dict for {cluster spots} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach spot $spots {
    set sum_x [expr {$sum_x + [lindex $spot 0]}]
    set sum_y [expr {$sum_y + [lindex $spot 1]}]
  }
  incr spare_cells [llength $spots]
  lappend centres [list [expr {$sum_x / [llength $spots]}] [expr {$sum_y / [llength $spots]}]]
}
set share [expr {100.0 * $spare_cells / max($cells, 1)}]
if {$share < 1.2 || $share > 1.8} { lappend problems [format "spares are %.2f%% of the cells" $share] }
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spares(prefix)* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([um $x] - [lindex $centre 0], [um $y] - [lindex $centre 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
if {$farthest > $spares(max_distance)} { lappend problems [format "a register %.1f um from the nearest cluster" $farthest] }
verdict spares [expr {![llength $problems]}] [expr {[llength $problems] ? [lrange $problems 0 5] : \
  [format "%d cells in %d clusters (%.2f%%), every register within %.1f um of one" $spare_cells [dict size $clusters] $share $farthest]}]

# Routing layers: signals on M2 to M7, and no supply straps between the rails and M9
set top_signal [lindex [split $route(signal_layers) -] 1]
set problems {}
if {$top_signal ne "M7"} { lappend problems "signal layers $route(signal_layers)" }
if {[lindex [split $route(clock_layers) -] 1] ne "M7"} { lappend problems "clock layers $route(clock_layers)" }
foreach swire_net [$block getNets] {
  if {[$swire_net getSigType] ni {POWER GROUND}} continue
  foreach swire [$swire_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M3 M4 M5 M6 M7} && max([$box getDX], [$box getDY]) > 5 * $dbu} {
        lappend problems "[$swire_net getName] strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
verdict layers [expr {![llength $problems]}] [expr {[llength $problems] ? [lrange $problems 0 5] : "signals on $route(signal_layers), no supply straps on M3 to M7"}]

if {$failures} {
  puts "FAIL check_floorplan: $failures of 8 checks failed on $checked"
  exit 1
}
puts "PASS check_floorplan: 8 checks on $checked"
