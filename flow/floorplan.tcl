# Floorplan: outline from the synthesized area, SRAM macros as the plan draws them

source flow/open.tcl
flow_open $build/1_synth/synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Revision tie cells stay as synthesis left them, the idle one of each pair too
set revision_count 0
foreach inst [$block getInsts] {
  if {[string match $revision(cells) [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_count
  }
}
if {$revision_count != 32} {
  error "floorplan: $revision_count revision tie cells, not 32"
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_w [expr {[$site_object getWidth] / double($dbu)}]
set row_h [expr {[$site_object getHeight] / double($dbu)}]

# Areas of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the given utilization and aspect ratio. The taps depend on the core,
# so the estimate is repeated once with the first core's rows.
set tap_master [[ord::get_db] findMaster $taps(cell)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_count 0
foreach pass {1 2} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $floorplan(utilization)}]
  set core_w [expr {sqrt($core_area * $floorplan(aspect))}]
  set core_h [expr {$core_w / $floorplan(aspect)}]
  set rows [expr {int(ceil($core_h / $row_h))}]
  set tap_count [expr {$rows * (int($core_w / $taps(distance)) + 2)}]
}
set sites [expr {int(ceil($core_w / $site_w))}]

# From RTL freeze on, the outline is the frozen one, whatever the netlist's area
if {[info exists floorplan(rows)]} {
  puts [format "floorplan: frozen outline of %d rows and %d sites, in place of %d and %d" \
    $floorplan(rows) $floorplan(sites) $rows $sites]
  set rows $floorplan(rows)
  set sites $floorplan(sites)
}
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $floorplan(core_space)
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %d, core %.1f x %.1f um (%d rows, %d sites)" \
  $cell_area $macro_area $tap_count [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $rows $sites]

# Macros by master and hierarchy
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set grid_all [macros_of fakeram_256x128 $floorplan(grid_macros)]
set gains {}
set grid {}
foreach name $grid_all {
  if {[string match $floorplan(gain_pattern) $name]} { lappend gains $name } else { lappend grid $name }
}
set tables [macros_of fakeram_256x128 $floorplan(seam_macros)]
set histogram [macros_of fakeram_256x64 $floorplan(seam_macros)]
foreach {role names count} [list grid $grid 8 gains $gains 2 tables $tables 2 histogram $histogram 6] {
  if {[llength $names] != $count} {
    error "floorplan: found [llength $names] $role macros, expected $count: $names"
  }
  puts "floorplan: $role macros $names"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# A macro on its pin tracks, kept inside the core: where the snap to the tracks
# pushes it out, it moves back by whole track pitches
proc place_on_track {name x y orientation} {
  global core_lx core_ly core_ux core_uy
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  set pitch 0.048
  set dx 0.0
  set dy 0.0
  if {[$box xMin] / double($dbu) < $core_lx} { set dx [expr {$pitch * ceil(($core_lx - [$box xMin] / double($dbu)) / $pitch)}] }
  if {[$box xMax] / double($dbu) > $core_ux} { set dx [expr {-$pitch * ceil(([$box xMax] / double($dbu) - $core_ux) / $pitch)}] }
  if {[$box yMin] / double($dbu) < $core_ly} { set dy [expr {$pitch * ceil(($core_ly - [$box yMin] / double($dbu)) / $pitch)}] }
  if {[$box yMax] / double($dbu) > $core_uy} { set dy [expr {-$pitch * ceil(([$box yMax] / double($dbu) - $core_uy) / $pitch)}] }
  if {$dx != 0.0 || $dy != 0.0} {
    set inst [$block findInst $name]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x0 y0
    $inst setLocation [expr {$x0 + round($dx * $dbu)}] [expr {$y0 + round($dy * $dbu)}]
    $inst setPlacementStatus $status
  }
}

# A facing pair: the left macro is mirrored so that both pin edges face the channel
proc place_pair {left right x y channel} {
  lassign [macro_size $left] width height
  place_on_track $left $x $y MY
  place_on_track $right [expr {$x + $width + $channel}] $y R0
  return [list $x [expr {$x + $width}] [expr {$x + $width + $channel}] [expr {$x + 2 * $width + $channel}] $y [expr {$y + $height}]]
}

# South row, west to east: grid pairs, gains pair, grid pairs, table pair.
# The pairs share the spare width equally, unless that leaves gaps too
# narrow for tapped rows; then pairs stand back to back and the gains pair
# takes the spare width on both sides.
set south [list \
  [lrange $grid 0 1] $floorplan(pair_channel) \
  [lrange $grid 2 3] $floorplan(pair_channel) \
  $gains $floorplan(gains_channel) \
  [lrange $grid 4 5] $floorplan(pair_channel) \
  [lrange $grid 6 7] $floorplan(pair_channel) \
  $tables $floorplan(pair_channel)]
set macro_w [lindex [macro_size [lindex $grid 0]] 0]
set used 0.0
foreach {pair channel} $south { set used [expr {$used + 2 * $macro_w + $channel}] }
set spare [expr {$core_ux - $core_lx - $used}]
if {$spare < 0} {
  error "floorplan: the south macro row needs [format %.1f $used] um, the core is [format %.1f [expr {$core_ux - $core_lx}]] um wide"
}
set back_to_back [expr {2 * $floorplan(macro_halo)}]
set even_gap [expr {$spare / 5.0}]
if {$even_gap >= $floorplan(min_row_gap)} {
  set gaps [lrepeat 5 $even_gap]
} else {
  set side [expr {($spare - 3 * $back_to_back) / 2.0}]
  set gaps [list $back_to_back $side $side $back_to_back $back_to_back]
}
set channels {}
set x $core_lx
set index 0
foreach {pair channel} $south {
  lappend channels [place_pair {*}$pair $x $core_ly $channel]
  if {$index < 5} { set x [expr {$x + 2 * $macro_w + $channel + [lindex $gaps $index]}] }
  incr index
}

# North row: three histogram pairs, back to back and flush with the east core edge
set hist_w [lindex [macro_size [lindex $histogram 0]] 0]
set hist_h [lindex [macro_size [lindex $histogram 0]] 1]
set width [expr {3 * (2 * $hist_w + $floorplan(pair_channel)) + 2 * $back_to_back}]
set x [expr {$core_ux - $width}]
set north {}
foreach {left right} $histogram {
  lappend north [place_pair $left $right $x [expr {$core_uy - $hist_h}] $floorplan(pair_channel)]
  set x [expr {$x + 2 * $hist_w + $floorplan(pair_channel) + $back_to_back}]
}
foreach name [concat $grid $gains $tables $histogram] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Channel mouths: soft blockages keep the global placer from crowding the open
# end of each channel, where the routes to the macro pins enter. They stop short
# of the row ends, where the end caps stand.
set inset [expr {$floorplan(macro_halo) + 1.0}]
foreach channel $channels {
  lassign $channel left_x1 left_x2 right_x1 right_x2 y1 y2
  create_blockage -region [list [expr {$left_x2 + $inset}] [expr {$y2 - $floorplan(mouth_depth)}] \
    [expr {$right_x1 - $inset}] [expr {$y2 + $floorplan(macro_halo)}]] -soft
}
foreach channel $north {
  lassign $channel left_x1 left_x2 right_x1 right_x2 y1 y2
  create_blockage -region [list [expr {$left_x2 + $inset}] [expr {$y1 - $floorplan(macro_halo)}] \
    [expr {$right_x1 - $inset}] [expr {$y1 + $floorplan(mouth_depth)}]] -soft
}

flow_save 2_1_floorplan 1
