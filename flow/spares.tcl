# Spare cells and the revision group, after the first global placement.
# Both go onto legal sites as fixed cells, so that the later placement steps
# legalize the design around them and never move them.

source flow/open.tcl
flow_read_views
read_db $build/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

proc master {cell} {
  set found [$::db findMaster "${cell}_ASAP7_75t_$::spares(vt)"]
  if {$found eq "NULL"} { error "spares: no cell ${cell}_ASAP7_75t_$::spares(vt)" }
  return $found
}

# Row segments and the sites that fixed cells and macro halos already take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row [lindex $rows 0 0]
set taken [dict create]
proc take {x1 y1 x2 y2} {
  set y [expr {$::first_row + max(0, ($y1 - $::first_row) / $::row_height) * $::row_height}]
  for {} {$y < $y2} {incr y $::row_height} {
    if {$y + $::row_height <= $y1} continue
    dict lappend ::taken $y [list $x1 $x2]
  }
}
set halo [dbu $floorplan(macro_halo)]
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The first free span of the given width in a row at or east of x
proc free_x {y x width} {
  set row_x1 -1
  foreach row $::rows {
    lassign $row row_y x1 x2 orient site
    if {$row_y == $y && $x >= $x1 - $width && $x < $x2} {
      set row_x1 $x1
      set row_x2 $x2
      set site_w $site
      break
    }
  }
  if {$row_x1 < 0} { return -1 }
  set x [expr {max($x, $row_x1)}]
  set x [expr {$row_x1 + (($x - $row_x1 + $site_w - 1) / $site_w) * $site_w}]
  set spans [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
  foreach span $spans {
    lassign $span s1 s2
    if {$x + $width <= $s1 || $x >= $s2} continue
    set x [expr {$row_x1 + (($s2 - $row_x1 + $site_w - 1) / $site_w) * $site_w}]
  }
  if {$x + $width > $row_x2} { return -1 }
  return $x
}

# Cells of one group on legal sites in rows next to a point, as a compact
# block of the given number of rows
proc place_group {insts x y rows_wanted} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set per_row [expr {$width / $rows_wanted + 1}]
  set candidates {}
  foreach row $::rows { lappend candidates [list [expr {abs([lindex $row 0] - $y)}] [lindex $row 0]] }
  set ys {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row_y [lindex $candidate 1]
    if {$row_y ni $ys} { lappend ys $row_y }
  }
  set placed {}
  set queue $insts
  foreach row_y $ys {
    if {![llength $queue]} break
    set cursor [expr {$x - $per_row / 2}]
    set used 0
    while {[llength $queue] && $used < $per_row} {
      set inst [lindex $queue 0]
      set cell_w [[$inst getMaster] getWidth]
      set spot [free_x $row_y $cursor $cell_w]
      if {$spot < 0 || $spot > $x + $per_row} break
      foreach row $::rows {
        if {[lindex $row 0] == $row_y} { set orient [lindex $row 3] }
      }
      $inst setOrient $orient
      $inst setLocation $spot $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::taken $row_y [list $spot [expr {$spot + $cell_w}]]
      lappend placed $inst
      set queue [lrange $queue 1 end]
      set cursor [expr {$spot + $cell_w}]
      incr used $cell_w
    }
  }
  if {[llength $queue]} { error "spares: no room for [llength $queue] cells near [um $x] [um $y]" }
  return $placed
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $name" }
  return $iterm
}

set scan_en [[$block findBTerm scan_en] getNet]

# The spare clock gates clear their flops while the core is in reset. Their
# enable is the core reset, inverted once from the reset register's output
# beside it; repair buffers the net later like any other.
set clock_net [[$block findBTerm clk] getNet]
set reset_register ""
foreach inst [$block getInsts] {
  if {[string match $spares(reset_register) [$inst getName]]} { lappend reset_register $inst }
}
if {[llength $reset_register] != 1} {
  error "spares: [llength $reset_register] registers match $spares(reset_register), not one"
}
set reset_n [[pin_of $reset_register $spares(reset_pin)] getNet]
if {$reset_n eq "NULL"} { error "spares: $spares(reset_register)/$spares(reset_pin) drives no net" }
set spare_reset [odb::dbNet_create $block $spares(reset_net)]
set reset_inverter [odb::dbInst_create $block [master $spares(reset_inverter)] $spares(reset_net)_inv]
[pin_of $reset_inverter A] connect $reset_n
[pin_of $reset_inverter Y] connect $spare_reset
lassign [$reset_register getLocation] rx ry
$reset_inverter setLocation $rx $ry
$reset_inverter setPlacementStatus PLACED

# One cluster: gates and, for a main cluster, two scan flops and a clock gate.
# Every gate input is tied low by the cluster's own tie cell and every output
# is open. The flops' data is tied low too, and they hang behind the cluster's
# clock gate, whose enable is the core reset and whose test enable is scan_en:
# they are stitched later, shift with the chains, and load 0 in every reset,
# so that they hold a known 0 and draw no clock power in functional use. The
# gate's clock is the core clock here; the clock tree stage moves it to the
# clock net of the nearest clock gate of the free branch.
proc cluster {name x y cells with_flops} {
  global spares block scan_en clock_net spare_reset
  set prefix "$spares(prefix)$name"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set tie [odb::dbInst_create $block [master $spares(tie)] "${prefix}_tie"]
  [pin_of $tie L] connect $low
  set insts [list $tie]
  foreach cell $cells {
    set inst [odb::dbInst_create $block [master $cell] "${prefix}_[string tolower $cell]"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend insts $inst
  }
  if {$with_flops} {
    set gate [odb::dbInst_create $block [master $spares(gate)] "${prefix}_gate"]
    set gated [odb::dbNet_create $block "${prefix}_gclk"]
    [pin_of $gate CLK] connect $clock_net
    [pin_of $gate ENA] connect $spare_reset
    [pin_of $gate SE] connect $scan_en
    [pin_of $gate GCLK] connect $gated
    lappend insts $gate
    for {set k 0} {$k < $spares(flops)} {incr k} {
      set flop [odb::dbInst_create $block [master $spares(flop)] "${prefix}_flop$k"]
      [pin_of $flop CLK] connect $gated
      [pin_of $flop D] connect $low
      [pin_of $flop SI] connect $low
      [pin_of $flop SE] connect $scan_en
      lappend insts $flop
    }
  }
  place_group $insts [dbu $x] [dbu $y] $spares(block_rows)
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![string match $spares(flop)* $master] && ![string match $spares(gate)* $master]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $insts]
}

# Revision group: the 16 tie cell pairs side by side at the centre of the
# gates that read them
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match $revision(cells) [$inst getName]]} { lappend revision_cells $inst }
}
if {[llength $revision_cells] != 32} {
  error "spares: [llength $revision_cells] revision tie cells, not 32"
}
set revision_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_cells]
set sum_x 0.0
set sum_y 0.0
set readers 0
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [[$load getInst] getLocation] lx ly
      set sum_x [expr {$sum_x + $lx}]
      set sum_y [expr {$sum_y + $ly}]
      incr readers
    }
  }
}
if {!$readers} { error "spares: the revision bits have no readers" }
place_group $revision_cells [expr {round($sum_x / $readers)}] [expr {round($sum_y / $readers)}] $spares(revision_rows)
lassign [[lindex $revision_cells 0] getLocation] rx ry
puts [format "spares: revision group of 32 tie cells at %.2f %.2f, beside %d reading pins" [um $rx] [um $ry] $readers]

# Main clusters on a regular grid over the rows, where the whole block keeps
# clear of the macros' halos
proc clear_of_macros {x y reach} {
  foreach macro $::macros {
    lassign $macro mx1 my1 mx2 my2
    set margin [expr {$::floorplan(macro_halo) + $reach}]
    if {$x > $mx1 - $margin && $x < $mx2 + $margin && $y > $my1 - $margin && $y < $my2 + $margin} { return 0 }
  }
  return 1
}
set spare_count 0
set centres {}
set index 0
for {set y [expr {$core_ly + $spares(pitch) / 2}]} {$y < $core_uy} {set y [expr {$y + $spares(pitch)}]} {
  for {set x [expr {$core_lx + $spares(pitch) / 2}]} {$x < $core_ux} {set x [expr {$x + $spares(pitch)}]} {
    if {![clear_of_macros $x $y $spares(reach)]} continue
    incr spare_count [cluster [format "c%03d" $index] $x $y $spares(main_cells) 1]
    lappend centres [list c$index $x $y]
    incr index
  }
}
set main_clusters $index

# Gate clusters in the macro channels and the gaps beside the macros: at the
# foot of each, then every channel step towards its mouth
set channels {}
foreach a $macros {
  lassign $a ax1 ay1 ax2 ay2
  set best ""
  foreach b $macros {
    lassign $b bx1 by1 bx2 by2
    if {$bx1 <= $ax2 || abs($by1 - $ay1) > 1.0 || abs($by2 - $ay2) > 1.0} continue
    if {$best eq "" || $bx1 < [lindex $best 0]} { set best [list $bx1] }
  }
  if {$best eq ""} continue
  set gap [expr {[lindex $best 0] - $ax2}]
  if {$gap < 2 * $floorplan(macro_halo) + 1.0} continue
  lappend channels [list [expr {($ax2 + [lindex $best 0]) / 2}] $ay1 $ay2 $gap]
}
set index 0
foreach channel [lsort -real -index 0 $channels] {
  lassign $channel x y1 y2 gap
  set south [expr {abs($y1 - $core_ly) < 1.0}]
  set foot [expr {$south ? $y1 + $spares(foot) : $y2 - $spares(foot)}]
  set step [expr {$south ? $spares(channel_step) : -$spares(channel_step)}]
  for {set y $foot} {$y > $y1 && $y < $y2} {set y [expr {$y + $step}]} {
    if {$south && $y > $y2 - $floorplan(mouth_depth)} break
    if {!$south && $y < $y1 + $floorplan(mouth_depth)} break
    incr spare_count [cluster [format "m%03d" $index] $x $y $spares(channel_cells) 0]
    lappend centres [list m$index $x $y]
    incr index
  }
}
set channel_clusters $index

# Report: every spare by cluster and place, and the distance from each
# register to its nearest cluster
file mkdir $build/reports
set report [open $build/reports/spares.txt w]
set cells 0
foreach inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { incr cells } }
puts $report [format "spares: %d cells in %d main and %d channel clusters, %.2f%% of %d standard cells" \
  $spare_count $main_clusters $channel_clusters [expr {100.0 * $spare_count / $cells}] $cells]
set distances {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spares(prefix)* $name]} continue
  lassign [$inst getLocation] x y
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {hypot([um $x] - [lindex $centre 1], [um $y] - [lindex $centre 2])}]
    if {$distance < $nearest} { set nearest $distance; set nearest_cluster [lindex $centre 0] }
  }
  lappend distances [list $nearest $name $nearest_cluster]
}
set distances [lsort -real -index 0 $distances]
set count [llength $distances]
lassign [lindex $distances end] worst worst_name worst_cluster
set p95 [lindex $distances [expr {int(0.95 * ($count - 1))} ] 0]
puts $report [format "registers: %d, distance to the nearest cluster %.1f um at the 95th percentile, %.1f um at most (%s, cluster %s)" \
  $count $p95 $worst $worst_name $worst_cluster]
puts $report "cluster name cell x y"
foreach inst [lsort -dictionary [lmap i [$block getInsts] {$i getName}]] {
  if {![string match $spares(prefix)* $inst]} continue
  set object [$block findInst $inst]
  lassign [$object getLocation] x y
  regexp "^$spares(prefix)(\[a-z\]\[0-9\]+)_" $inst -> cluster_name
  puts $report [format "%s %s %s %.3f %.3f" $cluster_name $inst [[$object getMaster] getName] [um $x] [um $y]]
}
close $report
puts [format "spares: %d cells, %d main and %d channel clusters; registers within %.1f um (95%%), %.1f um at most" \
  $spare_count $main_clusters $channel_clusters $p95 $worst]

flow_save 3_2_spares 1
