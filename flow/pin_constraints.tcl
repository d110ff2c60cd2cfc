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
