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
read_db $::env(ARRIVALS_ODB)
set ::env(HREG_MODE) func
set ::clock_tree_built 1
read_sdc constraints/huallaga_reg.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVALS_SPEF)]} {
  read_spef $::env(ARRIVALS_SPEF)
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
set out [open $::env(ARRIVALS_CSV) w]
puts $out "pin,clock,master,gate,arrival_ns,x_um,y_um"
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  set clocks [get_property $pin clocks]
  if {[string match *lgcp* $master] || [llength $clocks] != 1} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  puts $out [join [list [get_full_name $pin] [get_name $clocks] $master [gate_of $pin] \
    [expr {($early + $late) / 2.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]] ,]
}
close $out
