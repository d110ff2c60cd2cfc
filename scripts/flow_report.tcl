package require json::write

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stage $::env(REPORT_STAGE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# SESSION
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(REPORT_ODB)
read_sdc constraints/huallaga_reg.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
source $::env(HREG_FLOORPLAN)
source flow/netlist_trace.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::units}]
}

# AREA AND DENSITY
lassign $floorplan_band band_x0 band_y0 band_x1 band_y1
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
set counts [dict create flops 0 clock_gates 0 buffers 0 ties 0]
set keepout_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]} {
    dict incr counts flops
  } elseif {[string match *lgcp* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1} {
    set band_area [expr {$band_area + $area}]
  }
  foreach keepout $floorplan_hard_blockages {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[microns [$box xMax]] > $kx0 + 0.001 && [microns [$box xMin]] < $kx1 - 0.001 &&
        [microns [$box yMax]] > $ky0 + 0.001 && [microns [$box yMin]] < $ky1 - 0.001} {
      incr keepout_cells
      break
    }
  }
}
# Cell density under each partial blockage of the plan.
set partial_items {}
foreach entry $floorplan_partial_blockages {
  lassign $entry name density box
  lassign $box px0 py0 px1 py1
  set covered 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([microns [$cell xMax]], $px1) - max([microns [$cell xMin]], $px0)}]
    set dy [expr {min([microns [$cell yMax]], $py1) - max([microns [$cell yMin]], $py0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + $dx * $dy}]
    }
  }
  set free [expr {($px1 - $px0) * ($py1 - $py0)}]
  foreach macro $floorplan_macros {
    lassign [lindex $macro 4] mx0 my0 mx1 my1
    set dx [expr {min($mx1, $px1) - max($mx0, $px0)}]
    set dy [expr {min($my1, $py1) - max($my0, $py0)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - $dx * $dy}]
    }
  }
  foreach keepout $floorplan_hard_blockages {
    lassign $keepout kx0 ky0 kx1 ky1
    set dx [expr {min($kx1, $px1) - max($kx0, $px0)}]
    set dy [expr {min($ky1, $py1) - max($ky0, $py0)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - $dx * $dy}]
    }
  }
  lappend partial_items [json::write object name [json::write string $name] limit_pct $density \
    density_pct [expr {100.0 * $covered / max($free, 1.0)}]]
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set band_density [expr {100.0 * $band_area / (($band_x1 - $band_x0) * ($band_y1 - $band_y0))}]

# REGISTERS AT THE SRAM PINS
# Flip-flops that an SRAM output feeds, or that drive an SRAM input through
# buffers at most, measured from the macro's pin edge.
proc flop_behind {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_buf_} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set pin_registers {}
set pin_register_lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set distances {}
  set read_distances {}
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *BIST* [[$iterm getMTerm] getName]]} {
      continue
    }
    set flops {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
          lappend flops [$load getInst]
        }
      }
    } else {
      lappend flops [flop_behind $net]
    }
    foreach flop $flops {
      if {$flop eq "NULL"} {
        continue
      }
      lassign [$flop getLocation] x y
      lappend distances [microns [expr {abs($y - $edge)}]]
      if {[$iterm isOutputSignal]} {
        lappend read_distances [microns [expr {abs($y - $edge)}]]
      }
    }
  }
  set far [llength [lmap distance $distances {expr {$distance > 110.0 ? 1 : [continue]}}]]
  lappend pin_register_lines [format "  %-40s %5d registers, %4d beyond 110 um, farthest %.1f um, read data farthest %.1f um" \
    [string map {\\ {}} [$inst getName]] [llength $distances] $far [tcl::mathfunc::max 0 {*}$distances] \
    [tcl::mathfunc::max 0 {*}$read_distances]]
  lappend pin_registers {*}$distances
}
set pin_registers [lsort -real $pin_registers]
set registers_near 0
foreach distance $pin_registers {
  if {$distance <= 110.0} {
    incr registers_near
  }
}

# TIMING
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

set rpt [open $report_dir/placement_$stage.rpt w]
puts $rpt "stage $stage, mode $::env(HREG_MODE), slow corner, placement parasitics"
puts $rpt [format "cells %d (flip-flops %d, clock gates %d, buffers %d, ties %d)" $cell_count \
  [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts ties]]
puts $rpt [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2" $cell_area $macro_area $core_area]
puts $rpt [format "utilization %.2f %%" $utilization]
puts $rpt [format "band density %.2f %%" $band_density]
puts $rpt [format "cells in keep-outs %d" $keepout_cells]
if {[llength $pin_registers]} {
  puts $rpt [format "registers at SRAM pins %d, within 110 um of the pin edge %d, median %.1f um, farthest %.1f um" \
    [llength $pin_registers] $registers_near [lindex $pin_registers [expr {[llength $pin_registers] / 2}]] [lindex $pin_registers end]]
  puts $rpt [join $pin_register_lines "\n"]
}
puts $rpt [format "setup WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
puts $rpt [format "hold WNS %.3f ns" $hold_wns]
puts $rpt ""

# WORST PATHS
# Logic depth counts the cell outputs between launch and capture.
proc path_depth {path_end} {
  set depth -1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr depth
    }
  }
  return $depth
}

puts $rpt [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  puts $rpt [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] [path_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $rpt ""

# FAILING PATHS BY UNIT
# Worst path for each pair of units (first level of the hierarchy) over all
# failing endpoints.
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  return top
}
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  if {[dict exists $groups $key]} {
    dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
  } else {
    dict set groups $key [list [get_property $path_end slack] 1 [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
puts $rpt [format "%-44s %-9s %-10s %-6s %s" units worst endpoints depth "worst path"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row key slack count depth start end
  puts $rpt [format "%-44s %-9.3f %-10d %-6d %s -> %s" $key $slack $count $depth $start $end]
}
close $rpt

# WORST PATH
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $report_dir/worst_path_$stage.rpt

# PLACED DESIGN
set die [$block getDieArea]
proc side_of {box} {
  global die
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $side
      set best_gap $gap
    }
  }
  return $best
}

set macro_items {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_items [json::write object \
    name [json::write string [string map {\\ {}} [$inst getName]]] \
    master [json::write string [[$inst getMaster] getName]] \
    orientation [json::write string [$inst getOrient]] \
    status [json::write string [$inst getPlacementStatus]] \
    box [json::write array [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
}

set pin_items {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_items [json::write object \
        name [json::write string [$bterm getName]] \
        use [json::write string [$bterm getSigType]] \
        layer [json::write string [[$box getTechLayer] getName]] \
        side [json::write string [side_of $box]]]
    }
  }
}

# Layers that carry wires of each kind.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}

# SCAN CHAINS
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set domains [scan_domains $scan_masters]

# Scan data pins and ports behind a net, through the buffers that repair inserted.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chain_items {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set members {}
  set clocks {}
  set ends_out 0
  set last NULL
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next NULL
    foreach item [scan_successors $net] {
      lassign $item kind object
      if {$kind eq "flop" && [dict exists $domains $object]} {
        set next $object
      } elseif {$kind eq "port" && $object eq "scan_out\[$index\]"} {
        set ends_out 1
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend members $next
    set clock [dict get $domains $next]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  incr chained [llength $members]
  set last_first_stage [expr {$last ne "NULL" && [is_first_stage $last $domains]}]
  lappend chain_items [json::write object \
    index $index \
    length [llength $members] \
    clocks [json::write array {*}[lmap clock $clocks {json::write string $clock}]] \
    reaches_scan_out [expr {$ends_out ? "true" : "false"}] \
    ends_on_first_stage [expr {$last_first_stage ? "true" : "false"}]]
}
set domain_counts [dict create]
dict for {inst clock} $domains {
  dict incr domain_counts $clock
}

set facts [json::write object \
  stage [json::write string $stage] \
  die [json::write array [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
  core [json::write array [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  cells $cell_count \
  cell_area $cell_area \
  macro_area $macro_area \
  utilization_pct $utilization \
  band_density_pct $band_density \
  keepout_cells $keepout_cells \
  partial_blockages [json::write array {*}$partial_items] \
  setup_wns_ns $setup_wns \
  setup_tns_ns $setup_tns \
  hold_wns_ns $hold_wns \
  macros [json::write array {*}$macro_items] \
  pins [json::write array {*}$pin_items] \
  supply_layers [json::write array {*}[lmap layer $supply_layers {json::write string $layer}]] \
  scan_flops [json::write object {*}[dict map {clock count} $domain_counts {set count}]] \
  chained_flops $chained \
  chains [json::write array {*}$chain_items]]
set out [open $report_dir/placed_design_$stage.json w]
puts $out $facts
close $out

# A DEF for the placement picture.
write_def $report_dir/$stage.def

utl::info FLW 931 [format "Stage %s: %d cells, utilization %.2f%%, band density %.2f%%, setup WNS %.3f ns, TNS %.3f ns." \
  $stage $cell_count $utilization $band_density $setup_wns $setup_tns]
