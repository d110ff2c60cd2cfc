# CORNER
set corner $::env(ARRIVALS_CORNER)
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
  set cell_corner slow_1p08V_125C
  set sram_corner slow_1p08V_125C
} else {
  set cell_corner fast_1p32V_m40C
  set sram_corner fast_1p32V_m55C
}
read_liberty $cell_lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}

# DESIGN
set spef_file ""
if {[info exists ::env(ARRIVALS_SPEF)]} {
  set spef_file $::env(ARRIVALS_SPEF)
}
foreach path [list $::env(ARRIVALS_ODB) $spef_file] {
  if {$path ne "" && ![file exists $path]} {
    error "$path does not exist"
  }
}
read_db $::env(ARRIVALS_ODB)
set ::env(HREG_MODE) func
set ::clock_tree_built 1
read_sdc constraints/huallaga_reg.sdc
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# The clock gate above a sink, or the port when no gate lies between.
proc gate_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set cell [$driver getInst]
    if {[string match *lgcp* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return [[$cell getMaster] getName]
    }
    set net [$input getNet]
  }
  return port
}

# ARRIVALS
# Midpoint of the early and late rising arrival at each clock pin, as
# scripts/figures.tcl takes it.
proc middle_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(ARRIVALS_CSV) w]
puts $out "pin,clock,master,gate,arrival_ns,x_um,y_um,net"
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set clocks [get_property $pin clocks]
  if {[string match *lgcp* $master] || [llength $clocks] != 1} continue
  set arrival [middle_arrival $pin]
  if {$arrival eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  puts $out [join [list [get_full_name $pin] [get_name $clocks] $master [gate_of $pin] \
    $arrival [expr {double($x) / $units}] [expr {double($y) / $units}] [[$iterm getNet] getName]] ,]
}
close $out

# TREE CELLS
# The port and every buffer, inverter and clock gate of the tree, with the net
# it drives and the one it hangs on, and its arrivals at both.
if {![info exists ::env(ARRIVALS_TREE)]} {
  return
}
source [file join [file dirname [info script]] clock_tree.tcl]
set out [open $::env(ARRIVALS_TREE) w]
puts $out "inst,master,input_net,output_net,input_arrival_ns,arrival_ns,x_um,y_um"
set tree_nets [clock_tree_nets]
set tree_net_names [dict create]
foreach net $tree_nets {
  dict set tree_net_names [$net getName] 1
}
foreach net $tree_nets {
  lassign [clock_net_driver $net] kind driver
  if {$kind eq "bterm"} {
    set box [$driver getBBox]
    puts $out [join [list [$driver getName] port "" [$net getName] 0.0 0.0 \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] ,]
    continue
  }
  if {$kind ne "iterm"} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set input ""
  set input_arrival ""
  foreach iterm [$inst getITerms] {
    set source [$iterm getNet]
    if {[$iterm isInputSignal] && $source ne "NULL" && [dict exists $tree_net_names [$source getName]]} {
      set input [$source getName]
      set input_arrival [middle_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $input [$net getName] $input_arrival \
    [middle_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]] ,]
}
close $out
