set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set odb_file $::env(WIRES_ODB)
set sdc_file constraints/huallaga_reg.sdc
if {[info exists ::env(WIRES_SDC)] && $::env(WIRES_SDC) ne ""} {
  set sdc_file $::env(WIRES_SDC)
}
foreach path [list $odb_file $sdc_file] {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}
if {![info exists ::env(HREG_MODE)]} {
  set ::env(HREG_MODE) func
}

# DESIGN
# The slow views only serve to tell buffers from registers and to build the
# placement estimate, which flow/layer_rc.tcl fits at the slow corner.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PLACEMENT ESTIMATE
# Steiner trees of the pins, clock nets with the clock wire's resistance and
# capacitance, as placement-stage timing sees them.
if {[info exists ::env(WIRES_ESTIMATE_SPEF)] && $::env(WIRES_ESTIMATE_SPEF) ne ""} {
  estimate_parasitics -placement -spef_file $::env(WIRES_ESTIMATE_SPEF)
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc box_list {box} {
  return "\[[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

proc pin_record {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]/[[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {[$iterm isOutputSignal]} {
    set kind driver
  } elseif {[clock_tree_cell $inst]} {
    set kind tree
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $::register_clock_pins $name]} {
    set kind sink
  } else {
    set kind other
  }
  return "{\"name\":[quoted $name],\"inst\":[quoted [$inst getName]],\"master\":[quoted $master],\"kind\":\"$kind\",\"box\":[box_list [$iterm getBBox]]}"
}

set wire_decoder [odb::dbWireDecoder]

# Wire centre lines, split into straight segments on a routing level, the vias
# between levels, and the summed length of the segments.
proc wire_shapes {net} {
  set wire [$net getWire]
  set segments {}
  set vias {}
  set length 0
  if {$wire eq "NULL"} {
    return [list $segments $vias null]
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set level 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
        || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $last ne $point} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        lappend segments "\[$level,[microns [lindex $last 0]],[microns [lindex $last 1]],[microns [lindex $point 0]],[microns [lindex $point 1]]\]"
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      if {[llength $last]} {
        lappend vias "\[[microns [lindex $last 0]],[microns [lindex $last 1]],$bottom,$top\]"
      }
      set level [expr {$level == $bottom ? $top : $bottom}]
    }
  }
  return [list $segments $vias [microns $length]]
}

# NETS
set records {}
set routed_nets 0
foreach net [clock_tree_nets] {
  lassign [clock_net_driver $net] kind driver
  if {$kind eq "bterm"} {
    set driver_record "{\"name\":[quoted [$driver getName]],\"inst\":\"\",\"master\":\"port\",\"kind\":\"port\",\"box\":[box_list [$driver getBBox]]}"
  } elseif {$kind eq "iterm"} {
    set driver_record [pin_record $driver]
  } else {
    error "clock net [$net getName] has no driver"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [pin_record $iterm]
    }
  }
  lassign [wire_shapes $net] segments vias routed_um
  if {$routed_um ne "null"} {
    incr routed_nets
  }
  lappend records "{\"net\":[quoted [$net getName]],\"driver\":$driver_record,\"loads\":\[[join $loads ,]\],\"routed_um\":$routed_um,\"segments\":\[[join $segments ,]\],\"vias\":\[[join $vias ,]\]}"
}

# MACROS AND OUTLINE
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros "{\"name\":[quoted [$inst getName]],\"master\":[quoted [[$inst getMaster] getName]],\"box\":[box_list [$inst getBBox]]}"
  }
}

set out [open $::env(WIRES_JSON) w]
puts $out "{\"database\":[quoted $odb_file],\"core\":[box_list [$block getCoreArea]],\"die\":[box_list [$block getDieArea]],"
puts $out "\"macros\":\[[join $macros ,\n]\],"
puts $out "\"nets\":\[[join $records ,\n]\]}"
close $out
utl::info FLW 960 "Clock wires: [llength $records] nets, $routed_nets of them routed, [llength $macros] macros."
