package require json
package require json::write

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(FIGURES_CORNER)
set odb_file $::env(FIGURES_ODB)
set sdc_file constraints/huallaga_reg.sdc
if {[info exists ::env(FIGURES_SDC)] && $::env(FIGURES_SDC) ne ""} {
  set sdc_file $::env(FIGURES_SDC)
}
if {![info exists ::env(HREG_MODE)]} {
  set ::env(HREG_MODE) func
}
foreach path [list $odb_file $sdc_file $::env(FIGURES_FLOORPLAN)] {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

# LIBRARIES
# One corner per session, because with both loaded the timer mixes the
# corners' latencies on generated and divided clocks.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_view sram_view
read_liberty $platform/lib/$cell_view.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}
read_db $odb_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# FLOORPLAN REGIONS
set channel [open $::env(FIGURES_FLOORPLAN)]
set floorplan [json::json2dict [read $channel]]
close $channel
foreach key {band macros hard_blockages} {
  if {![dict exists $floorplan $key]} {
    error "$::env(FIGURES_FLOORPLAN) has no $key region"
  }
}
set band [dict get $floorplan band]
if {[llength $band] != 4} {
  error "band region '$band' is not a rectangle"
}
lassign $band band_x0 band_y0 band_x1 band_y1
set band_free [expr {($band_x1 - $band_x0) * ($band_y1 - $band_y0)}]
foreach macro [dict get $floorplan macros] {
  set band_free [expr {$band_free - [overlap $band [dict get $macro box]]}]
}
foreach keepout [dict get $floorplan hard_blockages] {
  set band_free [expr {$band_free - [overlap $band $keepout]}]
}
if {$band_free <= 0} {
  error "band region '$band' has no free area"
}

# AREA AND CELL COUNTS
# Filler and decap cells from the fill step are left out of every figure, so
# that the routed database compares with the placement.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
set banned_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_a21oi_1}
set banned [dict create]
foreach name $banned_masters {
  dict set banned $name 0
}
set instances 0
set fill_cells 0
set cell_area 0.0
set macro_area 0.0
set band_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fill_masters || [$master getType] eq "CORE_SPACER"} {
    incr fill_cells
    continue
  }
  incr instances
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $banned $name]} {
    dict incr banned $name
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    lappend flops $inst
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x >= $band_x0 && $x <= $band_x1 && $y >= $band_y0 && $y <= $band_y1} {
    set band_area [expr {$band_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set band_density [expr {100.0 * $band_area / $band_free}]

# CLOCK TREE
# The tree is taken as built when flip-flops get their clock from a buffer or
# an inverter rather than from the port or a clock gate.
set buffered_flops 0
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr buffered_flops
      break
    }
  }
}
set clock_tree [expr {$buffered_flops > 0}]

# CONSTRAINTS AND PARASITICS
# The constraints derive the port budgets from the mean clock arrival, which
# follows the tree only once it is marked as built.
set ::clock_tree_built $clock_tree
read_sdc $sdc_file
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
set spef_file [file rootname $odb_file].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted with the flow's rules"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK ARRIVALS
# Each arrival is the midpoint of the early and late arrival of the rising
# edge, which removes the symmetric on-chip-variation derates. An ideal clock
# gets no arrivals, because the timer's pin arrivals then still carry the
# unbuffered net's delay, which is no insertion delay.
sta::worst_slack_cmd max
proc add_arrival {clock kind pin} {
  global arrivals pin_counts
  set name [get_name $clock]
  dict incr pin_counts $name,$kind
  if {![get_property $clock is_propagated]} {
    return
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early ne "" && $late ne ""} {
    dict lappend arrivals $name,$kind [expr {($early + $late) / 2.0}]
  }
}

set arrivals [dict create]
set pin_counts [dict create]
set unclocked 0
set mixed 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13_* $master] || [string match *lgcp* $master]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    if {[llength $clocks] == 0} {
      incr unclocked
    } else {
      incr mixed
    }
    continue
  }
  add_arrival [get_property $pin clocks] flop $pin
}

set sram_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
      continue
    }
    incr sram_pins
    foreach clock [get_property $pin clocks] {
      add_arrival $clock sram $pin
    }
  }
}

proc summary {name kind} {
  global arrivals pin_counts
  set count 0
  if {[dict exists $pin_counts $name,$kind]} {
    set count [dict get $pin_counts $name,$kind]
  }
  if {![dict exists $arrivals $name,$kind]} {
    return [json::write object pins $count]
  }
  set times [dict get $arrivals $name,$kind]
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [json::write object pins $count timed [llength $times] min_ns $minimum mean_ns $mean \
    max_ns $maximum spread_ns [expr {$maximum - $minimum}]]
}

set clock_items {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_items $name [json::write object \
    propagated [expr {[get_property $clock is_propagated] ? "true" : "false"}] \
    flops [summary $name flop] \
    sram_clock_pins [summary $name sram]]
}

# REPORT
set facts [json::write object \
  database [json::write string $odb_file] \
  constraints [json::write string $sdc_file] \
  mode [json::write string $::env(HREG_MODE)] \
  corner [json::write string $corner] \
  liberty [json::write string $cell_view] \
  parasitics [json::write string $parasitics] \
  clock_tree [expr {$clock_tree ? "true" : "false"}] \
  flops_behind_buffers $buffered_flops \
  instances $instances \
  fill_cells $fill_cells \
  cell_area_um2 $cell_area \
  macro_area_um2 $macro_area \
  core_area_um2 $core_area \
  utilization_pct $utilization \
  band [json::write array {*}$band] \
  band_free_um2 $band_free \
  band_cell_area_um2 $band_area \
  band_density_pct $band_density \
  banned [json::write object {*}$banned] \
  register_pins_unclocked $unclocked \
  register_pins_multiclock $mixed \
  sram_clock_pins $sram_pins \
  clocks [json::write object {*}$clock_items]]
set out [open $::env(FIGURES_JSON) w]
puts $out $facts
close $out
utl::info FLW 932 [format "Figures at the %s corner: utilization %.2f%%, band density %.2f%%, clock tree %s." \
  $corner $utilization $band_density [expr {$clock_tree ? "built" : "not built"}]]
