# Scan flops: every flop becomes its SDFH twin, and every scan and clock-gate
# enable is joined to scan_en. The chains are stitched after the first placement.

source flow/open.tcl
flow_read_views
read_db $build/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  error "scan: [$inst getName] has no pin $name"
}

# The twin has more pins than the flop, so it is a new instance of the same
# name, wired to the same nets
proc scan_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [pin_of $inst $pin] connect $net
  }
  return $inst
}

# Flops and clock gates by master
set swapped 0
set gates 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    set twin [$db findMaster "[dict get $scan(flop_map) $kind]_ASAP7_75t_$vt"]
    set inst [scan_twin $inst $twin]
    [pin_of $inst SE] connect $scan_en
    incr swapped
  } elseif {[string match ICGx* $master]} {
    set se [pin_of $inst SE]
    set old [$se getNet]
    $se disconnect
    $se connect $scan_en
    lappend dropped $old
    incr gates
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others]} {
  error "scan: flops without a scan twin: [lrange $others 0 9]"
}

# Tie cells left without loads once the gates' test pins moved
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [kept_tie $inst]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {!$loads} { set dead $net }
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
global_connect
puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $removed tie cells removed"

flow_save 2_5_scan_swap 1
