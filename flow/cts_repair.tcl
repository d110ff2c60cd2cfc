# CLOCK TREE FINISH
# The tree builder has built below the taps. Wide clock nets are split, and
# flow/clock_trunk.tcl builds the trunk from the port and balances the taps.
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(HREG_SDC)
estimate_parasitics -placement
report_worst_slack -max

# A clock buffer on a net, driving a new clock net of its own
proc add_clock_buffer {master name input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return [list $buffer $output]
}

# CLOCK FANOUT
# The tree builder can leave a gated root with 16 loads, over the kit's fanout of
# 8. Such a buffer gets two copies of itself, each driving half of its loads, so
# that every load keeps the same number of levels.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf* [$master getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    lassign [$inst getLocation] bx by
    set dx [expr {max(1, [lindex [lsort -real -index 1 $loads] end 1] - [lindex [lsort -real -index 1 $loads] 0 1])}]
    set dy [expr {max(1, [lindex [lsort -real -index 2 $loads] end 2] - [lindex [lsort -real -index 2 $loads] 0 2])}]
    set key [expr {$dx >= $dy ? 1 : 2}]
    set loads [lsort -real -index $key $loads]
    set half [expr {([llength $loads] + 1) / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    for {set g 0} {$g < 2} {incr g} {
      lassign [add_clock_buffer $master "[$inst getName]_split$g" $net] copy out
      set sum_x 0
      set sum_y 0
      foreach load [lindex $groups $g] {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $out
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set count [llength [lindex $groups $g]]
      $copy setLocation [expr {int(($bx + $sum_x / $count) / 2)}] [expr {int(($by + $sum_y / $count) / 2)}]
      $copy setPlacementStatus PLACED
    }
    utl::info FLW 955 "Clock net [$net getName] had [llength $loads] loads: split between two copies of [$inst getName]."
    incr split
  }
  return $split
}
split_clock_fanout 8
global_connect
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_trunk.tcl]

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
source [file join [file dirname [info script]] clock_report.tcl]
