# PIN SIDES
# Each interface keeps to its edge, and the reference fill enters above the spine,
# where its data runs down between the bank columns.
source $::env(HREG_FLOORPLAN)

set edges {west left east right north top south bottom}
lassign $floorplan_spine spine_left spine_bottom spine_right spine_top

foreach group $floorplan_pins {
  lassign $group side layer patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set edge [dict get $edges $side]
  if {$side eq "north"} {
    set region "$edge:[expr {$spine_left + 10}]-[expr {$spine_right - 10}]"
  } else {
    set region "$edge:*"
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# CLOCK PORT
# clk goes on the west edge halfway between the lowest and the highest of the
# flip-flops that it clocks, gated ones included (2nd and 98th percentile), so
# that the trunk runs straight east from the port and its longest branches up
# and down are about equal.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set heights {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm GCLK] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend heights $y
  }
}
set heights [lsort -integer $heights]
set pitch [expr {round(0.42 * $micron)}]
set lowest [lindex $heights [expr {[llength $heights] * 2 / 100}]]
set highest [lindex $heights [expr {[llength $heights] * 98 / 100}]]
set clock_y [expr {($lowest + $highest) / 2 / $pitch * $pitch}]
set die [$block getDieArea]
set clock_y_um [expr {double($clock_y) / $micron}]
place_pin -pin_name clk -layer Metal3 -location [list [expr {double([$die xMin]) / $micron}] $clock_y_um] \
  -force_to_die_boundary
utl::info FLW 1000 [format "clk port placed on the west edge at y = %.2f um, between %d flip-flops from %.0f to %.0f um." \
  $clock_y_um [llength $heights] [expr {double($lowest) / $micron}] [expr {double($highest) / $micron}]]
