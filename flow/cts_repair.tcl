# SRAM CLOCK BRANCHES
# Each macro column gets a buffer of its own that drives its SRAM clock pins. Its
# input is the tree net whose arrival at the slow corner is the flip-flops' mean
# less the advance and the branch's own delay, so the SRAMs capture their address
# about 0.8 ns before the flip-flops launch it and meet their hold by clock-to-output.
set block [ord::get_db_block]
set advance 0.8
set branch_delay 0.25
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]

set ::clock_tree_built 1
source $::env(HREG_SDC)
estimate_parasitics -placement
report_worst_slack -max

set flop_mean [mean_clock_arrival clk slow]
utl::info FLW 951 [format "Flip-flop mean clock arrival %.3f ns at the slow corner." $flop_mean]

# Candidate tap nets are the outputs of the clk tree's buffers and the root.
proc clock_tap_candidates {root_name} {
  set candidates {}
  set root [[ord::get_db_block] findNet $root_name]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    } else {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    lappend candidates [list $net [get_property $pin arrival_max_rise]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match sg13g2_inv* [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm X]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  return $candidates
}

set root_name [lindex [lindex $::hreg_sram_clock_pins 0] 1]
set candidates [clock_tap_candidates $root_name]
utl::info FLW 952 "[llength $candidates] tap candidates on the tree of $root_name."

# Columns are split at the spine, the middle of the core.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns [dict create left {} right {}]
foreach entry $::hreg_sram_clock_pins {
  set iterm [lindex $entry 0]
  set box [[$iterm getInst] getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "left" : "right"}]
  dict lappend columns $side $iterm
}

set target [expr {$flop_mean - $advance - $branch_delay}]
foreach side {left right} {
  set pins [dict get $columns $side]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
    }
  }

  set net [odb::dbNet_create $block "hreg_sram_clock_$side"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $branch_master "hreg_sram_clock_buffer_$side"]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x - [$branch_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $net
  }
  utl::info FLW 953 [format "SRAM clock branch %s: %d pins from %s (arrival %.3f ns, target %.3f ns)." \
    $side [llength $pins] [$best getName] $best_arrival $target]
}

global_connect
detailed_placement
estimate_parasitics -placement

# Advance reached
foreach entry $::hreg_sram_clock_pins {
  set iterm [lindex $entry 0]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  utl::info FLW 954 [format "%s arrives %.3f ns, %.3f ns ahead of the flip-flops." \
    [get_full_name $pin] [get_property $pin arrival_max_rise] [expr {$flop_mean - [get_property $pin arrival_max_rise]}]]
}

# TIMING REPAIR
# The constraints are read again with the tree built, so that the port budgets
# follow the tree's arrival.
source $::env(HREG_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
