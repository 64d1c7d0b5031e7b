# Final database: the revision's tie cells and the spares are all still there.
# CHECK_DB and CHECK_SPARES name other inputs, such as deliberately bad ones.

source flow/open.tcl
flow_read_views
set checked [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_1_fill.odb"}]
set spare_report [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "$build/reports/spares.txt"}]
read_db $checked
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# Revision: both tie cells of each of the 16 bits, one of them driving the bit
set problems {}
set ties 0
set revision_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $revision(cells) $name] && [regexp {g_rev_bit\[(\d+)\]\.u_rev_bit\.u_tie_(hi|lo)$} $name -> bit kind]} {
    dict set revision_cells $bit $kind $inst
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  set driving 0
  foreach kind {hi lo} {
    set found ""
    if {[dict exists $revision_cells $bit $kind]} { set found [dict get $revision_cells $bit $kind] }
    if {$found eq ""} { lappend problems "bit $bit has no tie_$kind cell"; continue }
    incr ties
    if {![$found isDoNotTouch]} { lappend problems "[$found getName] not dont_touch" }
    foreach iterm [$found getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { incr driving }
    }
  }
  if {$driving != 1} { lappend problems "bit $bit driven by $driving tie cells" }
}
verdict revision [expr {$ties == 32 && ![llength $problems]}] \
  [expr {[llength $problems] ? [lrange $problems 0 5] : "32 tie cells, one of each pair driving its bit"}]

# Spares: each cell of the insertion report in its place, inputs tied by its
# cluster's tie cell, outputs open
set problems {}
set listed 0
set channel [open $spare_report]
foreach line [split [read $channel] \n] {
  if {![regexp {^([a-z][0-9]+) (\S+) (\S+) (\S+) (\S+)$} $line -> cluster name cell x y]} continue
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend problems "$name missing"; continue }
  lassign [$inst getLocation] ix iy
  if {[[$inst getMaster] getName] ne $cell} { lappend problems "$name is [[$inst getMaster] getName]" }
  if {abs($ix / $dbu - $x) > 0.001 || abs($iy / $dbu - $y) > 0.001} { lappend problems "$name moved" }
  if {[string match SDFH* $cell] || [string match ICG* $cell]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match $spares(prefix)${cluster}_* [$net getName]])} {
      lappend problems "$name/[[$iterm getMTerm] getName] not on its tie"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *_tie $name] && [llength [$net getITerms]] > 1} {
      lappend problems "$name/[[$iterm getMTerm] getName] drives a load"
    }
  }
}
close $channel
set present 0
foreach inst [$block getInsts] { if {[string match $spares(prefix)* [$inst getName]]} { incr present } }
if {$present != $listed} { lappend problems "$present spares in the database, $listed in the report" }
verdict spares [expr {$listed > 0 && ![llength $problems]}] \
  [expr {[llength $problems] ? [lrange $problems 0 5] : "$listed cells in place, unused"}]

if {$failures} {
  puts "FAIL check_final: $failures of 2 checks failed on $checked"
  exit 1
}
puts "PASS check_final: 2 checks on $checked"
