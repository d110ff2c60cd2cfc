# SETTINGS
set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)
set banned [split [string trim [exec cat $kit/banned_cells.txt]] "\n"]
set hold_margin 0.05
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cap_scale {slow 1.12 typ 1.00 fast 0.88}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# UPDATED KIT
define_corners {*}[dict keys $corner_libs]
dict for {corner names} $corner_libs {
  lassign $names cell_corner sram_corner
  read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$cell_corner.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/${sram}_$sram_corner.lib
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::env(HREG_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(HREG_SDC)
set_propagated_clock [all_clocks]
set ::env(CORNERS) "slow fast"
source $kit/layer_rc.tcl

# EXTRACTION
# OpenRCX reorders the wires that it reads, which leaves diagonal jogs at off-grid
# pins for the detailed router (DRT-1010), so each extraction runs on a copy of
# the database in a session of its own. The capacitance is scaled by corner as
# sign-off scales it.
proc extract {stage} {
  set base $::out/eco_$stage
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script [list read_db $base.odb]
  puts $script [list dict for {layer ohms} $::cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::kit/rcx/IHP_rcx_patterns.rules]
  puts $script [list write_spef $base.spef]
  close $script
  exec openroad -no_splash -no_init -threads 1 -exit $base.tcl > $::reports/eco_$stage.extract.log 2>@1
  file delete $base.odb
  dict for {corner scale} $::cap_scale {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
  }
}

proc report {stage} {
  set file $::reports/eco_$stage.rpt
  set report [open $file w]
  foreach corner [dict keys $::corner_libs] {
    foreach {side word} {max setup min hold} {
      set paths [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
        -group_path_count 100000 -slack_max 0.0]
      set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : 0.0}]
      puts $report [format "%-5s %-5s worst %7.3f ns, %d failing endpoints" \
        $corner $word $worst [llength [lsort -unique [lmap path $paths { $path pin }]]]]
    }
  }
  close $report
  report_check_types -max_slew -max_capacitance -violators -no_line_splits >> $file
  puts "ECO $stage:"
  puts [exec cat $file]
}

proc instances {} {
  set state {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

proc ports {} {
  set state {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      dict lappend state [$bterm getName] [lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }
  }
  return $state
}

# BEFORE
extract before
report before
set start_instances [instances]
set start_ports [ports]
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
remove_fillers

# BANNED CELLS
# A banned AOI or OAI takes the next drive of its own function, which has the same
# pins. A delay gate becomes a chain of buffers of at least its delay.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $banned} continue
  if {[regexp {^(sg13g2_[ao][0-9]+oi)_1$} $name -> function]} {
    $inst swapMaster [[ord::get_db] findMaster ${function}_2]
    incr swapped
  } else {
    utl::error FLW 960 "No replacement for $name on [$inst getName]."
  }
}
utl::info FLW 961 "Swapped $swapped banned instances."

# REPAIR
# Slew and load that the heavier wires opened are repaired first, by sizing
# drivers up on the extracted parasitics (flow/eco_sizing.tcl). Setup is then
# repaired by sizing only. Nothing is buffered for either, since a net that a new
# buffer makes has no extracted parasitics and reads light.
source flow/eco_sizing.tcl
eco_size_up_drivers 3 [concat $::env(DONT_USE_CELLS) $banned]
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_instances $name]} continue
  if {[lindex [dict get $start_instances $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
set end_instances [instances]
set changed {}
dict for {name state} $end_instances {
  if {![dict exists $start_instances $name] || [dict get $start_instances $name] ne $state} {
    dict set changed $name 1
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]}]
  foreach term [$net getITerms] {
    if {$touched} break
    set touched [dict exists $changed [[$term getInst] getName]]
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}

# ROUTING
global_route -end_incremental
global_connect
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 64 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect

# CHANGE COUNT
set added 0
set removed 0
set resized 0
set moved 0
set macros_moved 0
dict for {name state} $start_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $state master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    if {[[$inst getMaster] isBlock]} { incr macros_moved }
  }
}
dict for {name state} [instances] {
  if {![dict exists $start_instances $name]} { incr added }
}
set ports_moved 0
dict for {name shapes} [ports] {
  if {![dict exists $start_ports $name] || [dict get $start_ports $name] ne $shapes} { incr ports_moved }
}
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} { incr left }
}
set start_count [dict size $start_instances]
set change_pct [expr {100.0 * ($added + $removed + $resized) / $start_count}]
set summary [open $reports/eco_changes.txt w]
puts $summary [format "start instances %d (fill cells left out)" $start_count]
puts $summary [format "added %d removed %d resized %d = %.2f %% of the start (at most 10 %%)" $added $removed $resized $change_pct]
puts $summary [format "moved %d, nets routed again %d" $moved $unrouted]
puts $summary [format "banned instances left %d, macros moved %d, ports changed %d" $left $macros_moved $ports_moved]
close $summary
puts [exec cat $reports/eco_changes.txt]

# AFTER
extract after
report after
write_db $out/5_route.odb
write_sdc $out/5_route.sdc
foreach corner [dict keys $cap_scale] {
  file copy -force $out/eco_after_$corner.spef $out/6_final_$corner.spef
}
if {$left || $macros_moved || $ports_moved || $change_pct > 10.0} {
  utl::error FLW 962 "The ECO left banned cells, moved a macro or port, or changed too many cells."
}
