# CLOCK TRIM
# The balance rounds of flow/clock_trunk.tcl set delay runs in steps of whole
# buffers: a run's first stage costs about 125 ps at the slow corner, so a
# gate or tap that lacks less than that keeps its error, and the leaves of one
# group differ by up to 45 ps with their wire. On run 4 of the tree, after
# global route, the means of the groups below each clock gate and flip-flop
# tap spread from 2.725 to 2.953 ns, while the flip-flops inside each group
# lay within 0.086 ns of their group's mean.
#
# The trim sizes cells that serve one group alone: first the root of each
# group (the buffer below a clock gate, or a flip-flop tap), then each leaf
# buffer. Each cell takes the size that brings the mean clock arrival of its
# flip-flops closest to the mean of all clk flip-flops before the trim.
#
# A cell's size is judged with the whole design's parasitics estimated again:
# after a single swap this OpenROAD times the cell's nets without their wire
# (34 ps early on a leaf) until the next full estimate. So every cell of a
# kind is swapped to one size at a time, the design is estimated and timed,
# and each cell then takes its best size. Two passes a kind let each cell see
# its neighbours' new sizes. A size that would raise the slow-corner slew at
# one of the group's clock pins above the trim's limit is not taken.
set ::hreg_trim_slew 0.24
source [file join [file dirname [info script]] clock_walk.tcl]

proc trim_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mean arrival and worst slew of a group's clock pins
proc trim_measure {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list [expr {$sum / [llength $pins]}] $slew]
}

proc trim_flops {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match *lgcp* $master] || [string match RM_IHPSG13_* $master]} {
      continue
    }
    if {[get_name [get_property $pin clocks]] ne "clk"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc trim_figures {pins} {
  set times [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set slews [lmap pin $pins { get_property $pin slew_max }]
  set count [llength $times]
  return [list [expr {[tcl::mathop::+ {*}$times] / $count}] [expr {[lindex $times end] - [lindex $times 0]}] \
    [expr {[lindex $times [expr {$count * 99 / 100}]] - [lindex $times [expr {$count / 100}]]}] \
    [tcl::mathfunc::max {*}$slews]]
}

# The trim times on the placement estimate at the tree stage, and on the
# global-route estimate after global route.
if {![info exists ::hreg_trim_parasitics]} {
  set ::hreg_trim_parasitics placement
}
proc trim_estimate {} {
  estimate_parasitics -$::hreg_trim_parasitics
}

# One pass over one kind of cell. groups: list of {cell pins}. Returns the
# worst error left, as {min max}.
proc trim_pass {groups masters target} {
  set current [dict create]
  foreach group $groups {
    set cell [lindex $group 0]
    dict set current [$cell getName] [[$cell getMaster] getName]
  }
  # results: cell name -> list of {master error slew}, errors against the
  # given target or, without one, against the flip-flops' mean
  set reference [lindex $target 0]
  set results [dict create]
  foreach master $masters {
    foreach group $groups {
      set cell [lindex $group 0]
      if {[[$cell getMaster] getName] ne $master} {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    trim_estimate
    foreach group $groups {
      lassign $group cell pins
      lassign [trim_measure $pins] mean slew
      dict lappend results [$cell getName] [list $master [expr {$mean - $reference}] $slew]
    }
  }
  # Without a target (given as the flip-flops' mean and a cap), the target is
  # midway between the latest of the groups' earliest means and the earliest
  # of their latest means, which leaves the least error at either end, held
  # within the cap of the flip-flops' mean.
  if {[llength $target] > 1} {
    lassign $target mean cap
    set latest_fastest -1e9
    set earliest_slowest 1e9
    foreach group $groups {
      set errors {}
      foreach entry [dict get $results [[lindex $group 0] getName]] {
        lassign $entry master error slew
        if {$slew <= $::hreg_trim_slew} {
          lappend errors $error
        }
      }
      if {[llength $errors]} {
        set latest_fastest [expr {max($latest_fastest, [tcl::mathfunc::min {*}$errors])}]
        set earliest_slowest [expr {min($earliest_slowest, [tcl::mathfunc::max {*}$errors])}]
      }
    }
    set target [expr {$mean + max(-$cap, min($cap, ($latest_fastest + $earliest_slowest) / 2.0))}]
    foreach name [dict keys $results] {
      dict set results $name [lmap entry [dict get $results $name] {
        lassign $entry master error slew
        list $master [expr {$error + $mean - $target}] $slew
      }]
    }
    set ::hreg_trim_target $target
  }
  set errors {}
  foreach group $groups {
    set cell [lindex $group 0]
    set name [$cell getName]
    set best [dict get $current $name]
    set best_error ""
    foreach entry [dict get $results $name] {
      lassign $entry master error slew
      if {$master eq $best} {
        set best_error $error
      }
    }
    foreach entry [dict get $results $name] {
      lassign $entry master error slew
      if {$slew <= $::hreg_trim_slew && abs($error) < abs($best_error) - 0.002} {
        set best $master
        set best_error $error
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    lappend errors $best_error
  }
  trim_estimate
  return [list [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

proc clock_trim {} {
  set block [ord::get_db_block]
  trim_estimate
  set flops [trim_flops]
  lassign [trim_figures $flops] target spread p99 slew
  utl::info FLW 1030 [format "Clock trim: flip-flops' mean %.3f ns, spread %.3f ns, p1 to p99 %.3f ns, worst clock pin slew %.3f ns before the trim." \
    $target $spread $p99 $slew]

  set clk_pins [dict create]
  foreach pin $flops {
    dict set clk_pins [get_full_name $pin] 1
  }
  set roots {}
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hreg_gated_.*_root$|^hreg_clock_tap_.*_flop$} $name]} {
      set kind roots
    } elseif {[regexp {^hreg_(tree|gated)_.*_leaf_[0-9]+$} $name]} {
      set kind leaves
    } else {
      continue
    }
    # Only clk flip-flops count: the gates of the register clock have roots
    # too, and the walk also returns SRAM clock pins.
    set pins {}
    foreach iterm [clock_sinks [[$inst findITerm X] getNet] 1] {
      set pin [trim_pin $iterm]
      if {[dict exists $clk_pins [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins]} {
      lappend $kind [list $inst $pins]
    }
  }
  set ::hreg_trim_target [list $target 0.1]
  foreach {kind masters} {roots {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} leaves {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
    for {set pass 0} {$pass < 2} {incr pass} {
      lassign [trim_pass [set $kind] $masters $::hreg_trim_target] low high
      lassign [trim_figures $flops] mean spread p99 slew
      utl::info FLW 1031 [format "Clock trim, %s pass %d: %d cells to %.3f ns, error %.3f to %.3f ns; flip-flops' mean %.3f ns, spread %.3f ns, p1 to p99 %.3f ns, worst slew %.3f ns." \
        $kind $pass [llength [set $kind]] $::hreg_trim_target $low $high $mean $spread $p99 $slew]
    }
  }
  set sizes [dict create]
  foreach group [concat $roots $leaves] {
    dict incr sizes [[[lindex $group 0] getMaster] getName]
  }
  utl::info FLW 1032 "Clock trim: sizes of roots and leaves after the trim: $sizes."
}
