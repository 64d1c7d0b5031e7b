# ECO on the routed database: timing from extracted wires, repair of what is
# left, and a reroute of the nets whose pins changed

source flow/open.tcl
set clock_tree_built 1
flow_open $build/5_2_route.odb

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_report 6_eco_before

global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $place(hold_margin) -setup_margin $place(hold_setup_margin)
detailed_placement
global_route -end_incremental
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $build/reports/6_eco_drc.rpt -verbose 1

# The last router markers: the signal nets that they name lose their wires
# and are routed again. Where that does not clear a marker, the cell with a pin
# at it moves by two sites first, so that its pins are reached from elsewhere.
proc markers {report} {
  set found {}
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "*srcs:*" $line]} {
      set nets {}
      foreach word [regexp -all -inline {net:\S+} $line] {
        set name [string range $word 4 end]
        if {$name ni {VDD VSS}} { lappend nets $name }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y] && [llength $nets]} {
      lappend found [list $x $y $nets]
    }
  }
  close $channel
  return $found
}
proc reroute {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved_before {}
for {set round 1} {$round <= 3} {incr round} {
  set found [markers $build/reports/6_eco_drc.rpt]
  if {![llength $found]} break
  set nets [lsort -unique [concat {*}[lmap marker $found {lindex $marker 2}]]]
  if {$round > 1} {
    set seen {}
    set before {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [$inst getLocation] }
    }
    foreach marker $found {
      lassign $marker x y names
      if {[dict exists $seen $names]} continue
      dict set seen $names 1
      set moved ""
      set nearest 1e30
      foreach name $names {
        foreach iterm [[$block findNet $name] getITerms] {
          set inst [$iterm getInst]
          if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [$inst getName] in $moved_before} continue
          set box [$iterm getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
          if {$distance < $nearest && $distance < 2.0} {
            set nearest $distance
            set moved $inst
          }
        }
      }
      if {$moved ne ""} {
        lassign [$moved getLocation] mx my
        $moved setLocation [expr {$mx + 2 * $site_width}] $my
        foreach iterm [$moved getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
        }
        lappend moved_before [$moved getName]
        puts "eco: [$moved getName] moved by two sites"
      }
    }
    detailed_placement
    dict for {name location} $before {
      set inst [$block findInst $name]
      if {[$inst getLocation] ne $location} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
        }
      }
    }
  }
  puts "eco: round $round reroutes [llength [lsort -unique $nets]] nets"
  reroute $nets
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/6_eco_drc.rpt -verbose 1
}

# Netlist for the equivalence check, written before extraction
write_verilog $build/6_eco.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_report 6_eco
flow_save 6_eco 1
