# SETTINGS
# The flow sources this file inside a procedure, so the names that the procedures
# below share are global.
global eco_hold_margin eco_rules eco_cuts eco_block eco_cap_scale
# Hold is repaired with margin over every loaded corner, because the typical corner
# is timed only at sign-off and lies between the slow and fast ones.
set eco_hold_margin 0.05
set eco_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_block [ord::get_db_block]

# EXTRACTION AND REPORT
# Parasitics as sign-off extracts them, in a session of their own on a copy of the
# database. OpenRCX reorders the wires that it extracts, and the short jogs to port
# and SRAM pins off the track grid then read back as diagonal segments, which stops
# the detailed router (DRT-1010). Sign-off scales the one extraction's capacitance
# by corner (C_UNIT 1.12 pF slow, 0.88 pF fast), and so do we.
set eco_cap_scale {slow 1.12 typ 1.00 fast 0.88}

proc eco_extract {stage} {
  set base $::env(RESULTS_DIR)/5_2_route_eco_$stage
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script [list read_db $base.odb]
  puts $script [list dict for {layer ohms} $::eco_cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::eco_rules]
  puts $script [list write_spef $base.spef]
  close $script
  exec openroad -no_splash -no_init -threads 1 -exit $base.tcl > $::env(LOG_DIR)/5_2_route_eco_$stage.log 2>@1
  file delete $base.odb
  foreach corner $::env(CORNERS) {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $::eco_cap_scale $corner] PF/" $base.spef > ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
  }
}

proc eco_report {stage} {
  set file $::env(REPORTS_DIR)/5_2_route_eco_$stage.rpt
  set report [open $file w]
  foreach corner $::env(CORNERS) {
    foreach {side word} {max setup min hold} {
      set paths [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
        -group_path_count 100000 -slack_max 0.0]
      set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : 0.0}]
      puts $report [format "%-6s %-5s worst %7.3f ns, %d failing endpoints" \
        $corner $word $worst [llength [lsort -unique [lmap path $paths { $path pin }]]]]
    }
  }
  close $report
  report_check_types -max_slew -max_capacitance -violators -no_line_splits >> $file
  puts "ECO $stage:"
  puts [exec cat $file]
}

# BEFORE
eco_extract before
eco_report before

# FILLERS
set filler_count 0
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr filler_count }
}
if {$filler_count} {
  remove_fillers
}

# CLOCK PIN BUFFERS
# Register clock pins over the slew limit get a buffer each (flow/clock_pin_buffers.tcl).
# The buffers are legalized with every other cell locked, their nets routed, and the
# layout extracted again, so that the repair below times the new clock arrivals on
# real wires.
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] clock_pin_buffers.tcl]
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 \
  -droute_end_iter 64 -drc_report_iter_step 5]
set clock_pins [hreg_clock_pins_over 0.14]
if {[llength $clock_pins]} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  lassign [hreg_clock_pin_buffers $clock_pins] clock_buffers clock_nets
  set locked {}
  foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $clock_buffers} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route {*}$eco_route_args
  # The constraints are read again so that the timer takes the new clock pins
  # into the clock network.
  set ::clock_tree_built 1
  source $::env(HREG_SDC)
  set_propagated_clock [all_clocks]
  eco_extract clock
  eco_report clock
}

# SNAPSHOT
# Each placed instance's master and location, and each net's pins, to find what
# the repair changed.
proc eco_instances {} {
  set state {}
  foreach inst [$::eco_block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

set instances_before [eco_instances]
set pins_before {}
foreach net [$eco_block getNets] {
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# REPAIR
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Slew and load first: the global-route repair, on estimated wires, leaves a few
# long nets over their limits. Their drivers are sized up on the extracted
# parasitics (flow/eco_sizing.tcl). Nothing is buffered here, since a net that a
# buffer adds has no extracted parasitics and reads light, so that a buffer sized
# for it is too weak once extracted. Setup is repaired by sizing only for the same
# reason.
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] eco_sizing.tcl]
eco_size_up_drivers 3 $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap

# PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized cells
# are legalized.
set locked {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before $name]} continue
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# Every net whose pins changed, or whose cells moved or were resized, loses its
# wires and is routed again.
set instances_after [eco_instances]
set changed {}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    dict set changed $name 1
  }
}
set destroyed 0
foreach net [$eco_block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]}]
  foreach term [$net getITerms] {
    if {$touched} break
    set touched [dict exists $changed [[$term getInst] getName]]
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: [dict size $changed] instances added, resized or moved, $destroyed nets unrouted"

# ROUTING
global_route -end_incremental
global_connect
detailed_route {*}$eco_route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$eco_route_args
  incr antenna_rounds
}

# FILL
if {$filler_count} {
  filler_placement $::env(FILL_CELLS)
}
global_connect

# AFTER
eco_extract after
eco_report after
