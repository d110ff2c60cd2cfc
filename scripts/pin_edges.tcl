set database build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.odb
if {[info exists ::env(PIN_ODB)]} {
  set database $::env(PIN_ODB)
}
source [file join [file dirname [info script]] pin_edge.tcl]
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "die %.2f by %.2f um" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]

# PIN POSITIONS
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [pin_edge $box $die] edge x y
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend pins [list $edge [[$box getTechLayer] getName] $along [$bterm getName]]
}

# BUSES BY EDGE
# West and east positions are measured from the south edge, north and south
# positions from the west edge. The pin placer orders the bits of a bus by the
# cells that they reach, so each bus is given as a span with its bit order.
foreach edge {west north east south} {
  set buses {}
  foreach pin [lsort -index 2 -integer [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin - layer along name
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict lappend buses $base [list $layer $along $bit]
  }
  dict for {base bits} $buses {
    set layers [lsort -unique [lmap bit $bits { lindex $bit 0 }]]
    set positions [lmap bit $bits { lindex $bit 1 }]
    set indices [lmap bit $bits { lindex $bit 2 }]
    set order scattered
    if {[llength $bits] == 1} {
      set order single
    } elseif {$indices eq [lsort -integer $indices]} {
      set order ascending
    } elseif {$indices eq [lsort -integer -decreasing $indices]} {
      set order descending
    }
    puts [format "%-6s %-8s %-14s %3d pins  %8.2f to %8.2f um  %s" $edge [join $layers ,] $base [llength $bits] \
      [expr {[tcl::mathfunc::min {*}$positions] / $micron}] [expr {[tcl::mathfunc::max {*}$positions] / $micron}] $order]
  }
}

# EVERY PIN
if {[info exists ::env(PIN_LIST)]} {
  foreach pin [lsort -index 2 -integer $pins] {
    lassign $pin edge layer along name
    puts [format "%-6s %-7s %9.2f  %s" $edge $layer [expr {$along / $micron}] $name]
  }
}
