# Power grid: M1 rails and M2 followpins, stacked up to M9 straps that are
# tied together by M8 straps and also reach the macros' M4 stripes

source flow/open.tcl
flow_read_views
read_db $build/2_3_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins

# Both rails on M9 at a pitch below the macro width, so that each macro lies
# under straps of both nets. The rails reach them by via stacks alone.
set m9_spacing [expr {$pdn(m9_pitch) / 2 - $pdn(m9_width)}]
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $m9_spacing \
  -pitch $pdn(m9_pitch) -offset [expr {$pdn(m9_pitch) / 4}]

# Narrow M8 straps tie the M9 straps together, one in every gap between two
# rails, each net's strap just above one of its own rails. A strap that lies
# over a rail, even of its own net, blocks that rail's stack to M9 and leaves
# the rail unconnected, so every strap keeps clear of the rails. The offset
# counts to the first strap's centre, the middle of the lowest gap.
set m8_step [expr {$pdn(rail_pitch) / 2}]
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing [expr {$m8_step - $pdn(m8_width)}] \
  -pitch $pdn(rail_pitch) -offset [expr {$m8_step / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(v8_cut_pitch)

# SRAM macros: their M4 stripes lie inside the obstructed body, so the stacks
# come down onto them from the M9 straps above.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid srams -layers {M4 M9}

pdngen

# Unconnected supply shapes stop the flow here
foreach net {VDD VSS} {
  check_power_grid -net $net
}

file mkdir $build/reports
drt::check_drc -output_file $build/reports/2_4_pdn_drc.rpt

# Feed points for the static drop analysis: a bump array of the given pitch,
# each point moved onto the nearest M9 strap of its own net that spans it.
# Straps are cut short beside some macros, so the nearest one by x alone can
# end below or above the point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sources [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  for {set y [expr {[$core yMin] / double($dbu) + $pdn(bump_pitch) / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $pdn(bump_pitch)}]} {
    for {set x [expr {[$core xMin] / double($dbu) + $pdn(bump_pitch) / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $pdn(bump_pitch)}]} {
      set nearest ""
      foreach strap $straps {
        lassign $strap strap_x strap_low strap_high
        if {$y < $strap_low || $y > $strap_high} continue
        if {$nearest eq "" || abs($strap_x - $x) < abs($nearest - $x)} { set nearest $strap_x }
      }
      if {$nearest eq ""} { error "pdn: no $net strap on M9 spans y = $y" }
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

flow_save 2_4_pdn 1
