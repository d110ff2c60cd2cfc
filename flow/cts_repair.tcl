# SRAM CLOCK BRANCHES
# Each macro column gets a buffer of its own that drives its SRAM clock pins. Its
# input is the tree net whose arrival at the slow corner is the flip-flops' mean
# less the advance and the branch's own delay, so the SRAMs capture their address
# about 0.8 ns before the flip-flops launch it and meet their hold by clock-to-output.
set block [ord::get_db_block]
set advance 0.8
set branch_delay 0.8
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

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
      set arrival 0.0
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      lassign [[$driver getInst] getLocation] x y
    }
    lappend candidates [list $net $arrival $x $y]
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

proc sram_pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Taps are looked for near the branch buffer first, so that the wire from the
# tap adds little, and farther out only where no near tap has the arrival.
proc nearest_tap {candidates target x y radius} {
  set best ""
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $radius} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best_error > 0.1 && $radius < 8 * [[ord::get_db_block] getDbUnitsPerMicron] * 1000} {
    set farther [nearest_tap $candidates $target $x $y [expr {2 * $radius}]]
    if {$best eq "" || abs([lindex $farther 1] - $target) < $best_error - 0.05} {
      return $farther
    }
  }
  return $best
}

proc column_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [sram_pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set micron [$block getDbUnitsPerMicron]
set radius [expr {400 * $micron}]
set branches {}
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

  set tap [nearest_tap $candidates [expr {$flop_mean - $advance - $branch_delay}] $x $y $radius]
  set net [odb::dbNet_create $block "hreg_sram_clock_$side"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $branch_master "hreg_sram_clock_buffer_$side"]
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x - [$branch_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  # One buffer beside each SRAM clock pin, so that the long column net ends on
  # buffer inputs and the pins see a fast edge.
  foreach iterm $pins {
    # The instance name carries escaped brackets, whose backslashes a SPEF reader rejects.
    set name "hreg_sram_clock_leaf_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
    lassign [add_clock_buffer $leaf_master $name $net] leaf leaf_net
    $iterm connect $leaf_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set offset [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -10 * $micron : 10 * $micron}]
    $leaf setLocation [expr {$pin_x - [$leaf_master getWidth] / 2}] [expr {$pin_y + $offset}]
    $leaf setPlacementStatus PLACED
  }
  dict set branches $side [list $buffer $pins $tap $x $y]
}

global_connect
detailed_placement
estimate_parasitics -placement

# Each round moves a branch's input to the tap whose arrival makes up the
# advance still missing or overshot.
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {side branch} $branches {
    lassign $branch buffer pins tap x y
    set error [expr {$flop_mean - [column_arrival $pins] - $advance}]
    utl::info FLW 953 [format "SRAM clock branch %s, round %d: tap %s at %.3f ns, advance off by %+.3f ns." \
      $side $round [[lindex $tap 0] getName] [lindex $tap 1] $error]
    if {abs($error) < 0.05} {
      continue
    }
    set next [nearest_tap $candidates [expr {[lindex $tap 1] + $error}] $x $y $radius]
    if {[lindex $next 0] eq [lindex $tap 0]} {
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $next 0]
    dict set branches $side [list $buffer $pins $next $x $y]
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Advance reached
foreach entry $::hreg_sram_clock_pins {
  set iterm [lindex $entry 0]
  set arrival [sram_pin_arrival $iterm]
  utl::info FLW 954 [format "%s/%s arrives %.3f ns, %.3f ns ahead of the flip-flops." \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival [expr {$flop_mean - $arrival}]]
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
