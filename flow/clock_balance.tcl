# TREE WALK
proc hreg_clock_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out ""
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set out [$inst findITerm [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]]
    } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [$inst findITerm GCLK]
    }
    if {$out ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend children [$out getNet]
    } elseif {$out eq ""} {
      lappend sinks $iterm
    }
  }
  return [list $children $sinks]
}

# With both corners loaded, the late arrival is the slow corner's.
proc hreg_pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Latest flip-flop below each net, and whether an SRAM lies below it
proc hreg_clock_scan {net late_name macro_name} {
  upvar 1 $late_name late
  upvar 1 $macro_name macro
  set arrivals {}
  lassign [hreg_clock_children $net] children sinks
  set worst -1e9
  set has_macro 0
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set has_macro 1
      continue
    }
    if {[[$sink getMTerm] getName] ne "CLK"} {
      continue
    }
    set arrival [hreg_pin_arrival $sink]
    lappend arrivals $arrival
    set worst [expr {max($worst, $arrival)}]
  }
  foreach child $children {
    set below [hreg_clock_scan $child late macro]
    set arrivals [concat $arrivals $below]
    set worst [expr {max($worst, $late([$child getName]))}]
    set has_macro [expr {$has_macro || $macro([$child getName])}]
  }
  set late([$net getName]) $worst
  set macro([$net getName]) $has_macro
  return $arrivals
}

proc hreg_percentile {values pct} {
  set sorted [lsort -real $values]
  set index [expr {int(round(($pct / 100.0) * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

# DELAY
proc hreg_delay_net {net count master serial_name} {
  upvar 1 $serial_name serial
  set block [ord::get_db_block]
  for {set n 0} {$n < $count} {incr n} {
    set name "hreg_clock_delay_$serial"
    incr serial
    set net_name [$net getName]
    insert_buffer -net [get_nets $net_name] -buffer_cell $master -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the names it is given, so the new buffer is
    # found from the net, and both of its nets are marked as clock nets.
    set inst [[$net getFirstOutput] getInst]
    if {![string match hreg_clock_delay_* [$inst getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match hreg_clock_delay_* [[$iterm getInst] getName]]} {
          set inst [$iterm getInst]
        }
      }
    }
    [[$inst findITerm A] getNet] setSigType CLOCK
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

proc hreg_delay_walk {net added target step late_name macro_name master serial_name count_name} {
  upvar 1 $late_name late
  upvar 1 $macro_name macro
  upvar 1 $serial_name serial
  upvar 1 $count_name count
  set name [$net getName]
  if {$late($name) < -1e8} {
    return
  }
  set ahead [expr {$target - ($late($name) + $added)}]
  set extra 0
  if {!$macro($name) && $ahead >= 0.75 * $step} {
    set extra [expr {min(4, int(floor($ahead / $step + 0.25)))}]
  }
  # Read the children before the split, because the new buffer takes the loads.
  lassign [hreg_clock_children $net] children sinks
  if {$extra > 0} {
    hreg_delay_net $net $extra $master serial
    incr count $extra
  }
  foreach child $children {
    hreg_delay_walk $child [expr {$added + $extra * $step}] $target $step late macro $master serial count
  }
}

# ROUND
# The target is taken in the first round only, so that it does not climb with
# the delay added. An SRAM's subtree is never delayed, to keep its advance.
proc balance_clock_tree {root_name pct step master round} {
  global hreg_balance_target
  set root [[ord::get_db_block] findNet $root_name]
  array set late {}
  array set macro {}
  set arrivals [hreg_clock_scan $root late macro]
  if {$round == 0 || ![info exists hreg_balance_target($root_name)]} {
    set hreg_balance_target($root_name) [hreg_percentile $arrivals $pct]
  }
  set target $hreg_balance_target($root_name)
  set low [hreg_percentile $arrivals 0]
  set high [hreg_percentile $arrivals 100]
  utl::info FLW 961 [format "Clock balance round %d on %s: %d flip-flops from %.3f to %.3f ns, target %.3f ns (percentile %g of round 0)." \
    $round $root_name [llength $arrivals] $low $high $target $pct]
  set serial [expr {1000 * $round}]
  set count 0
  hreg_delay_walk $root 0.0 $target $step late macro $master serial count
  utl::info FLW 962 "Clock balance round $round: $count buffers of $master added."
  return $count
}

