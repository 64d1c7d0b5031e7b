# Pins by interface and edge: raw bus west to east at equal heights, register port
# and scan west, pixel and overlap inputs north, pixel output south

source flow/open.tcl
flow_read_views
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# The nearest track of a layer, in microns
proc on_track {layer axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($value * $dbu - $origin) / double($pitch))}]
  expr {($origin + $index * $pitch) / double($dbu)}
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Pins of one edge in a row from a start, alternating between the edge's two layers
proc pin_row {names edge start step} {
  global die_lx die_ly die_ux die_uy pins
  set layers [expr {$edge in {west east} ? $pins(horizontal_layers) : $pins(vertical_layers)}]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west  { set location [list $die_lx [on_track $layer y $position]] }
      east  { set location [list $die_ux [on_track $layer y $position]] }
      north { set location [list [on_track $layer x $position] $die_uy] }
      south { set location [list [on_track $layer x $position] $die_ly] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# Macro rows, from the placed macros
set south_top 0.0
set north_bottom $die_uy
set gains_channel {}
set histogram_channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$ly < ($die_ly + $die_uy) / 2} {
    set south_top [expr {max($south_top, $uy)}]
  } else {
    set north_bottom [expr {min($north_bottom, $ly)}]
  }
  if {[string match $floorplan(gain_pattern) [$inst getName]]} {
    lappend gains_channel [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend histogram_channels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set gains_channel [lsort -real $gains_channel]
set gains_x [expr {([lindex $gains_channel 1] + [lindex $gains_channel 2]) / 2}]
set histogram_channels [lsort -real $histogram_channels]
set overlap_x [expr {([lindex $histogram_channels 2] + [lindex $histogram_channels 3]) / 2}]

# Raw pass-through: the same heights on both edges, in bit order, centred in the
# band between the macro rows
set raw_west [concat [bus raw_in_data 256] raw_in_valid [bus raw_in_side 16] raw_in_credit]
set raw_east [concat [bus raw_out_data 256] raw_out_valid [bus raw_out_side 16] raw_out_credit]
set band_low [expr {$south_top + $floorplan(macro_halo) + 1.0}]
set band_high [expr {$north_bottom - $floorplan(macro_halo) - 1.0}]
set raw_step 0
foreach step $pins(steps) {
  if {($band_high - $band_low) >= $step * [llength $raw_west]} {
    set raw_step $step
    break
  }
}
if {!$raw_step} {
  error "pins: [llength $raw_west] raw pins do not fit in the band of [format %.1f [expr {$band_high - $band_low}]] um between the macro rows"
}
set raw_start [expr {($band_low + $band_high - $raw_step * ([llength $raw_west] - 1)) / 2}]
set raw_end [pin_row $raw_west west $raw_start $raw_step]
pin_row $raw_east east $raw_start $raw_step
puts [format "pins: raw bus from %.2f to %.2f um at a step of %.3f um" $raw_start $raw_end $raw_step]

# Register port and scan, west above the raw bus
set step [lindex $pins(steps) 0]
set register [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set scan_pins [concat scan_en [bus scan_in 16] [bus scan_out 16]]
set next [pin_row $register west [expr {$raw_end + $pins(group_space)}] $step]
pin_row $scan_pins west [expr {$next + $pins(group_space)}] $step

# Pixel input with the clock and reset in its middle, north above the gains channel
set pixel_in [concat [lrange [bus pix_in_tdata 72] 0 35] pix_in_tvalid pix_in_tuser clk rst_n \
  pix_in_tlast pix_in_tready [lrange [bus pix_in_tdata 72] 36 end]]
pin_row $pixel_in north [expr {$gains_x - $step * ([llength $pixel_in] - 1) / 2}] $step

# Overlap pairs, north over the middle histogram pair
set overlap [concat [bus ovl_in_tdata 77] ovl_in_tvalid ovl_in_tlast ovl_in_tready]
pin_row $overlap north [expr {$overlap_x - $step * ([llength $overlap] - 1) / 2}] $step

# Pixel output, south in the gains channel
set pixel_out [concat [bus pix_out_tdata 72] pix_out_tvalid pix_out_tlast pix_out_tuser pix_out_tready]
pin_row $pixel_out south [expr {$gains_x - $step * ([llength $pixel_out] - 1) / 2}] $step

# Every port must have been placed by name above
set missing {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  error "pins: ports without a place: $missing"
}

flow_save 2_2_pins 1
