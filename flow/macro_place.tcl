# MACRO PLACEMENT
# The plan from flow/floorplan.py gives each SRAM's role, instance pattern, master,
# orientation and box. Each macro is found by master and name, and every role must
# match exactly one macro, so a renamed instance stops the flow here. Names are
# compared without the escapes that flattening puts before brackets.
source $::env(HREG_FLOORPLAN)

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set placed {}
foreach entry $floorplan_macros {
  lassign $entry role pattern master orientation box
  set found {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp "^${pattern}\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Macro $role ($master, $pattern) matches [llength $found] instances."
  }
  set inst [lindex $found 0]
  lassign $box x0 y0
  place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst $macros {
  if {$inst ni $placed} {
    utl::error FLW 912 "Macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan."
  }
}

# KEEP-OUTS
# Hard blockages along the SRAM pin edges and between abutting backs.
foreach box $floorplan_hard_blockages {
  create_blockage -region $box
}

# Partial blockages in the channels and the spine leave room for their routing.
foreach entry $floorplan_partial_blockages {
  lassign $entry name density box
  create_blockage -region $box -max_density $density
}
