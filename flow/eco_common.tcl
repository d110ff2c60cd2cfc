# ROUTED ECO PROCEDURES
# Shared by the flow's routed ECO stage (flow/route_eco.tcl) and the kit-update ECO
# (eco/eco.tcl). Both change a routed database: they extract it as sign-off does,
# edit cells, legalize the changed ones, reroute the nets that they touched and
# extract again. The caller fills the dict ::eco with:
#   block        the database block
#   rules        OpenRCX rules file
#   cuts         cut layer resistances, as sign-off sets them
#   scales       capacitance scale by corner, as sign-off scales its one extraction
#   corners      the corners loaded in the session
#   base         path prefix of the extraction files of each stage
#   logs         folder of the extraction logs
#   reports      path prefix of the stage reports
#   route_args   arguments of detailed_route
#   fill_cells   filler masters, placed again after the last round

# EXTRACTION
# Parasitics as sign-off extracts them, in a session of their own on a copy of the
# database. OpenRCX reorders the wires that it extracts, and the short jogs to port
# and SRAM pins off the track grid then read back as diagonal segments, which stops
# the detailed router (DRT-1010). Sign-off scales the one extraction's capacitance
# by corner (C_UNIT 1.12 pF slow, 0.88 pF fast), and so do we.
proc eco_extract {stage} {
  set base [dict get $::eco base]_$stage
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script [list read_db $base.odb]
  puts $script [list dict for {layer ohms} [dict get $::eco cuts] {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file [dict get $::eco rules]]
  puts $script [list write_spef $base.spef]
  close $script
  set log [dict get $::eco logs]/[file tail $base].extract.log
  exec openroad -no_splash -no_init -threads 1 -exit $base.tcl > $log 2>@1
  file delete $base.odb
  foreach corner [dict get $::eco corners] {
    set scale [dict get $::eco scales $corner]
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# CONSTRAINTS
# The port budgets follow the clock tree's mean arrival when the constraints are
# read (constraints/huallaga_reg.sdc), so they are read again once the extracted
# parasitics are loaded, as sign-off reads them. Read before the extraction, the
# budgets of the main level's output ports came out 0.14 ns later, and hold at
# segment_data[8] read -0.046 ns where the extracted budget gives +0.092 ns.
proc eco_read_constraints {} {
  set ::clock_tree_built 1
  source $::env(HREG_SDC)
  set_propagated_clock [all_clocks]
}

# REPORT
# Worst slack and failing endpoints by corner over every path group, then the slew
# and load violators.
proc eco_worst {side corner} {
  set paths [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set worst 0.0
  set endpoints {}
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e9)}]
    lappend endpoints [get_full_name [$path pin]]
  }
  return [list $worst [llength [lsort -unique $endpoints]]]
}

proc eco_report {stage} {
  set file [dict get $::eco reports]_$stage.rpt
  set report [open $file w]
  foreach corner [dict get $::eco corners] {
    foreach {side word} {max setup min hold} {
      lassign [eco_worst $side $corner] worst count
      puts $report [format "%-6s %-5s worst %7.3f ns, %d failing endpoints" $corner $word $worst $count]
    }
  }
  close $report
  report_check_types -max_slew -max_capacitance -violators -no_line_splits >> $file
  puts "ECO $stage:"
  puts [exec cat $file]
}

# True when no path fails at any loaded corner and no pin is over its slew or load limit
proc eco_clean {} {
  foreach corner [dict get $::eco corners] {
    foreach side {max min} {
      if {[lindex [eco_worst $side $corner] 1]} { return 0 }
    }
  }
  return [expr {[llength [eco_electrical_violators]] == 0}]
}

# SNAPSHOT
# Each instance's master, location and orientation, fillers left out, and each
# net's pins, to find what an edit changed.
proc eco_instances {} {
  set state {}
  foreach inst [[dict get $::eco block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

set ::eco_nets_unrouted 0
proc eco_snapshot {} {
  set ::eco_snapshot_instances [eco_instances]
  set ::eco_snapshot_pins {}
  foreach net [[dict get $::eco block] getNets] {
    dict set ::eco_snapshot_pins [$net getName] [eco_net_pins $net]
  }
}

# FILLERS
# Fillers are taken out before any edit and placed again after the last round.
proc eco_remove_fillers {} {
  foreach inst [[dict get $::eco block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      remove_fillers
      return 1
    }
  }
  return 0
}

# PLACEMENT
# Cells that the edit left alone are locked, so that only new and resized cells
# are legalized.
proc eco_legalize {} {
  set locked {}
  foreach inst [[dict get $::eco block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_snapshot_instances $name]} continue
    if {[lindex [dict get $::eco_snapshot_instances $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# WIRES
# Every net whose pins changed, or whose cells were added, resized or moved since
# the snapshot, is routed again: it loses its wires here, unless the incremental
# global router took them away already when its cells moved. Returns the counts of
# changed instances and of nets to route.
proc eco_unroute {} {
  set changed {}
  dict for {name state} [eco_instances] {
    if {![dict exists $::eco_snapshot_instances $name] || [dict get $::eco_snapshot_instances $name] ne $state} {
      dict set changed $name 1
    }
  }
  set destroyed 0
  set open 0
  foreach net [[dict get $::eco block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $::eco_snapshot_pins $name] || [dict get $::eco_snapshot_pins $name] ne [eco_net_pins $net]}]
    foreach term [$net getITerms] {
      if {$touched} break
      set touched [dict exists $changed [[$term getInst] getName]]
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    } else {
      incr open
    }
  }
  puts "ECO: [dict size $changed] instances added, resized or moved; [expr {$destroyed + $open}] nets to route again ($destroyed lost their wires here, $open had none left)"
  incr ::eco_nets_unrouted [expr {$destroyed + $open}]
  return [list [dict size $changed] [expr {$destroyed + $open}]]
}

# ROUTING
# The incremental global route that the caller started ends here; the detailed
# router then routes the open nets, with up to three rounds of antenna repair.
proc eco_route {} {
  global_route -end_incremental
  global_connect
  detailed_route {*}[dict get $::eco route_args]
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}[dict get $::eco route_args]
    incr rounds
  }
}

# REPAIR ROUND
# Slew and load first: the global-route repair, on estimated wires, leaves a few
# long nets over their limits, and heavier wires open more. Their drivers are sized
# up on the extracted parasitics (flow/eco_sizing.tcl). Nothing is buffered here,
# since a net that a buffer adds has no extracted parasitics and reads light, so
# that a buffer sized for it is too weak once extracted. Setup is repaired by
# sizing only for the same reason. With paths set, drivers of slow edges on the
# paths that still fail at the slow corner are sized up first, recovery checks
# included. Hold is repaired with buffers, with the margin given. Setup is repaired
# to the setup margin given, none unless a caller asks for one: the nets of the
# sized cells are routed again after the round, and their routed wires can take
# back a few picoseconds that the repair won on their estimated ones.
proc eco_repair {dont_use hold_margin paths {setup_margin 0.0}} {
  set_dont_use $dont_use
  eco_size_up_drivers 3 $dont_use
  if {$paths} {
    eco_size_up_paths slow 0.4 3 $dont_use
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 20
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}

# One edit, bracketed: snapshot, incremental global route, the edit (a script run
# at the caller's level), legalization, rerouting. Fillers must be out.
proc eco_edit {script} {
  eco_snapshot
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  uplevel #0 $script
  eco_legalize
  eco_unroute
  eco_route
}
