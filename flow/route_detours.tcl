# DETOURS BEFORE GLOBAL ROUTE
# The tree stage's repair leaves a few failing paths that run far off their way
# (flow/eco_detours.tcl). Up to three rounds move those cells onto the way, each
# timed again on the placement estimate, and the repair then buffers and sizes the
# nets that the moves lengthened, before anything is routed.
global eco
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] eco_detours.tcl]
set eco [dict create block [ord::get_db_block]]

set ::clock_tree_built 1
source $::env(HREG_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3

set moved 0
for {set round 1} {$round <= 3} {incr round} {
  set moves [eco_find_detours slow 400]
  if {![dict size $moves]} break

  # Cells that stay are locked while the moved ones are legalized
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moves $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_move_detours $moves
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  incr moved [dict size $moves]
  utl::info FLW 1051 "Detour round $round: [dict size $moves] cells moved."
}

# The stage sets the flow's dont-use cells only after this hook, and hold repair
# would take the delay gates that the kit update bans.
if {$moved} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design_helper
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
