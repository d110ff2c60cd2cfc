# SETTINGS
set kit $::env(ECO_KIT)
set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)
set banned [split [string trim [exec cat $kit/banned_cells.txt]] "\n"]
set hold_margin 0.05
# Setup margin of the repair rounds after the first. In the run of ba2115a the
# second round met setup at 0.000 ns on u_window_store dw_pix[96], and routing
# the 56 nets of its sized cells left that endpoint at -0.004 ns when extracted.
set setup_margin 0.02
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

# SHARED PROCEDURES
# Extraction, reports, legalization and rerouting as in the flow's routed ECO stage
source flow/eco_common.tcl
source flow/eco_sizing.tcl
set dont_use [concat $::env(DONT_USE_CELLS) $banned]
set eco [dict create \
  block $block \
  rules $kit/rcx/IHP_rcx_patterns.rules \
  cuts $cuts \
  scales $cap_scale \
  corners [dict keys $corner_libs] \
  base $out/eco \
  logs $reports \
  reports $reports/eco \
  route_args [list -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 64 -drc_report_iter_step 5]]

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
eco_extract before
eco_read_constraints
eco_report before
set start_instances [eco_instances]
set start_ports [ports]
set fillers [eco_remove_fillers]

# BANNED CELLS
# A banned AOI or OAI takes the next drive of its own function, which has the same
# pins. A delay gate becomes a chain of buffers of at least its delay.
proc swap_banned {} {
  set swapped 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $::banned} continue
    if {[regexp {^(sg13g2_[ao][0-9]+oi)_1$} $name -> function]} {
      $inst swapMaster [[ord::get_db] findMaster ${function}_2]
      incr swapped
    } else {
      utl::error FLW 960 "No replacement for $name on [$inst getName]."
    }
  }
  utl::info FLW 961 "Swapped $swapped banned instances."
}

# FIRST ROUND
# The banned cells are swapped, then slew, load, setup and hold that the heavier
# wires opened are repaired by sizing and hold buffers (flow/eco_common.tcl).
eco_edit {
  set_dont_use $::dont_use
  swap_banned
  eco_repair $::dont_use $::hold_margin 0
}
eco_extract after
eco_report after

# SECOND ROUND
# Drivers that cannot be sized up get a buffer beside them: SRAM outputs from 90%
# of their load limit at the slow corner, and cells with no stronger drive that
# are over a limit. The buffers are routed and extracted, and a second repair
# round sizes drivers of slow edges on the paths that still fail, recovery
# included, and repairs setup to the setup margin.
set drivers [lsort -unique [concat \
  [eco_macro_outputs_near_limit slow slow_1p08V_125C 0.9] \
  [eco_unsizeable_violators $dont_use]]]
if {[llength $drivers]} {
  eco_edit [list eco_buffer_drivers $drivers sg13g2_buf_4]
  eco_extract outputs
  eco_report outputs
}
if {[llength $drivers] || ![eco_clean]} {
  eco_edit {eco_repair $::dont_use $::hold_margin 1 $::setup_margin}
}

# THIRD ROUND
# The second round's edits are extracted as routed; a path or pin that they left
# failing gets one more round of the same repair.
eco_extract second
eco_report second
if {![eco_clean]} {
  eco_edit {eco_repair $::dont_use $::hold_margin 1 $::setup_margin}
}
if {$fillers} {
  filler_placement $::env(FILL_CELLS)
}
global_connect

# CHANGE COUNT
# Legalization leaves new and resized cells free to move, so a cell counts as moved
# when its place or orientation changed, whatever its master.
set added 0
set removed 0
set resized 0
set moved 0
set moved_resized 0
set moved_same_master 0
set macros_moved 0
dict for {name state} $start_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $state master location orient
  set new_master [expr {[[$inst getMaster] getName] ne $master}]
  set new_place [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
  if {$new_place} {
    incr moved
    incr moved_resized $new_master
  }
  if {$new_master} {
    incr resized
  } elseif {$new_place} {
    incr moved_same_master
    if {[[$inst getMaster] isBlock]} { incr macros_moved }
  }
}
dict for {name state} [eco_instances] {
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
set moved_pct [expr {100.0 * $moved / $start_count}]
set summary [open $reports/eco_changes.txt w]
puts $summary [format "start instances %d (fill cells left out)" $start_count]
puts $summary [format "added %d removed %d resized %d = %.2f %% of the start (at most 10 %%)" $added $removed $resized $change_pct]
puts $summary [format "moved %d = %.2f %% of the start (%d of them resized, %d kept their master)" $moved $moved_pct $moved_resized $moved_same_master]
puts $summary [format "nets routed again %d (summed over the rounds)" $::eco_nets_unrouted]
puts $summary [format "banned instances left %d, macros moved %d, ports changed %d" $left $macros_moved $ports_moved]
close $summary
puts [exec cat $reports/eco_changes.txt]

# FINAL
eco_extract final
eco_report final
write_db $out/5_route.odb
write_sdc $out/5_route.sdc
foreach corner [dict keys $cap_scale] {
  file copy -force $out/eco_final_$corner.spef $out/6_final_$corner.spef
}
if {$left || $macros_moved || $ports_moved || $change_pct > 10.0} {
  utl::error FLW 962 "The ECO left banned cells, moved a macro or port, or changed too many cells."
}
