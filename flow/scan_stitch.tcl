# Scan chains stitched by location: 16 chains balanced to one flop, each in a
# band of the die that it runs out along and back, so that both ends lie west.
# The register-port flops open chain 0 behind a lockup latch.

source flow/open.tcl
flow_read_views
read_db $build/3_2_spares.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  error "scan: [$inst getName] has no pin $name"
}

# The clock port behind a clock pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICGx* [[[$driver getInst] getMaster] getName]]} {
        set next [[pin_of [$driver getInst] CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The clock gate that drives a clock pin, or nothing for an ungated flop
proc gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICGx* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getName]
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain; a synchronizer's first stage travels with its second,
# so that no chain ends on it and it feeds only that flop
set units(clk) {}
set units(reg_clk) {}
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [$inst getName] $inst
  }
}
set paired {}
dict for {name inst} $by_name {
  if {[dict exists $paired $name]} continue
  set root [clock_root [pin_of $inst CLK]]
  if {$root ni {clk reg_clk}} {
    error "scan: $name is clocked from '$root'"
  }
  set members [list $inst]
  if {[string match $scan(first_stage) $name]} {
    set second [string map {.meta .q} $name]
    if {![dict exists $by_name $second]} {
      error "scan: no second stage $second for $name"
    }
    lappend members [dict get $by_name $second]
    dict set paired $second 1
  }
  lappend units($root) [list {*}[location $inst] $members [gate_of [pin_of $inst CLK]]]
}
set total [expr {[llength [dict keys $by_name]]}]
set reg_count 0
foreach unit $units(reg_clk) { incr reg_count [llength [lindex $unit 2]] }
puts "scan: $total flops, $reg_count of them on reg_clk"

# Bands of equal flop count from south to north; chain 0 takes fewer core flops
set chains $scan(chains)
set sizes {}
for {set k 0} {$k < $chains} {incr k} {
  lappend sizes [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
}
set core_units [lsort -integer -index 1 $units(clk)]
set bands {}
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set want [expr {[lindex $sizes $k] - ($k == 0 ? $reg_count : 0)}]
  set band {}
  set count 0
  while {$count < $want && $start < [llength $core_units]} {
    set unit [lindex $core_units $start]
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    incr start
  }
  lappend bands $band
}

# Out east along the lower half of a band, back west along the upper half.
# The flops of one clock gate in a band follow each other, as one group at
# the group's centre, so that most links join flops of one gated branch and
# need no hold buffers for the skew between branches.
proc serpentine {band} {
  set groups [dict create]
  set index 0
  foreach unit $band {
    set gate [lindex $unit 3]
    set key [expr {$gate eq "" ? "flop $index" : "gate $gate"}]
    dict lappend groups $key $unit
    incr index
  }
  set clusters {}
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $members]
    lappend clusters [list [expr {round($x / $count)}] [expr {round($y / $count)}] $members]
  }
  set clusters [lsort -integer -index 1 $clusters]
  set half [expr {[llength $clusters] / 2}]
  set out [lsort -integer -index 0 [lrange $clusters 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $clusters $half end]]
  set order {}
  foreach cluster $out {
    foreach unit [lsort -integer -index 0 [lindex $cluster 2]] { lappend order {*}[lindex $unit 2] }
  }
  foreach cluster $back {
    foreach unit [lsort -integer -decreasing -index 0 [lindex $cluster 2]] { lappend order {*}[lindex $unit 2] }
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A chain: scan_in, the flops in order, scan_out
proc stitch {k flops {latch_after -1}} {
  set net [port_net "scan_in\[$k\]"]
  set index 0
  foreach inst $flops {
    set si [pin_of $inst SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [output_net $inst QN]
    if {$index == $latch_after} {
      set net [lockup_latch $inst $net]
    }
    incr index
  }
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# The latch opens while reg_clk is low, so the core flop behind it takes the
# register-port flop's bit half a period later and holds it on the common edge.
proc lockup_latch {after net} {
  global scan
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan(lockup_cell)] scan_lockup_latch]
  [pin_of $latch CLK] connect [[$block findBTerm reg_clk] getNet]
  [pin_of $latch D] connect $net
  set out [odb::dbNet_create $block scan_lockup_latch_q]
  [pin_of $latch Q] connect $out
  lassign [location $after] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set flops [serpentine [lindex $bands $k]]
  if {$k == 0} {
    set register_flops {}
    foreach unit [lsort -integer -index 1 $units(reg_clk)] { lappend register_flops {*}[lindex $unit 2] }
    stitch 0 [concat $register_flops $flops] [expr {[llength $register_flops] - 1}]
    set flops [concat $register_flops $flops]
  } else {
    stitch $k $flops
  }
  puts $report "chain $k length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report

# Tie cells left without loads by the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [kept_tie $inst]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}
global_connect

flow_save 3_3_scan_stitch
