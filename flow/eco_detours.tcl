# DETOURS
# Placement can leave cells of a failing path far from both of their path
# neighbours, where their other inputs pull them. A port path into a flip-flop
# in a macro channel ran down into the band and back, about 1,500 um of wire for
# 20 um of distance, which sizing can't repair. Such a run of cells is moved onto
# the straight line between the path's points before and after it.

proc eco_point {pin} {
  if {[$pin is_top_level_port]} {
    set box [[lindex [[[dict get $::eco block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list {} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Combinational cells that drive three loads or fewer, port buffers left out
proc eco_movable {inst} {
  if {$inst eq ""} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} { return 0 }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 4} { return 0 }
  }
  return 1
}

proc eco_distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# The path's start, each driving cell and the endpoint's cell, from start to end
proc eco_path_points {end} {
  set points {}
  set pins [lreverse [[$end path] pins]]
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      if {![llength $points]} { lappend points [eco_point $pin] }
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} continue
    if {[$pin is_driver] || $pin eq [lindex $pins end]} {
      lappend points [eco_point $pin]
    }
  }
  return $points
}

# Moves of the detours on the paths that fail at the corner, as a dict from
# instance to target point. A detour is a run of at most six movable cells whose
# wire exceeds the distance between its two ends by more than min_excess (um)
# and three times over. Of overlapping runs the one with the most excess wire,
# less 50 um a cell, is taken, so that cells on the direct way stay put.
proc eco_find_detours {corner min_excess} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moves {}
  set ends [sta::find_timing_paths -path_delay max -scenes [sta::find_scene $corner] \
    -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
  foreach end $ends {
    set points [eco_path_points $end]
    set count [llength $points]
    set runs {}
    for {set first 0} {$first < $count - 2} {incr first} {
      set wire [eco_distance [lindex $points $first] [lindex $points $first+1]]
      for {set last [expr {$first + 2}]} {$last < min($count, $first + 8)} {incr last} {
        set inst [lindex $points $last-1 0]
        if {[dict exists $moves $inst] || ![eco_movable $inst]} break
        set wire [expr {$wire + [eco_distance [lindex $points $last-1] [lindex $points $last]]}]
        set span [eco_distance [lindex $points $first] [lindex $points $last]]
        set excess [expr {$wire - $span}]
        if {$excess > $min_excess * $dbu && $wire > 3 * $span} {
          lappend runs [list [expr {$excess - 50 * $dbu * ($last - $first - 1)}] $first $last $wire $span]
        }
      }
    }
    set taken {}
    foreach run [lsort -real -decreasing -index 0 $runs] {
      lassign $run - first last wire span
      set free 1
      foreach range $taken {
        if {$first < [lindex $range 1] && $last > [lindex $range 0]} { set free 0 }
      }
      if {!$free} continue
      lappend taken [list $first $last]
      lassign [lindex $points $first] - x0 y0
      lassign [lindex $points $last] - x1 y1
      for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
        set share [expr {double($index - $first) / ($last - $first)}]
        dict set moves [lindex $points $index 0] \
          [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
      }
      utl::info FLW 1050 [format "Detour on the path to %s (%.3f ns): %d cells, %.0f um of wire over %.0f um." \
        [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] [expr {$last - $first - 1}] \
        [expr {$wire / double($dbu)}] [expr {$span / double($dbu)}]]
    }
  }
  return $moves
}

# Each cell is placed with its centre on the target; legalization follows.
proc eco_move_detours {moves} {
  dict for {inst target} $moves {
    set box [$inst getBBox]
    lassign $target x y
    $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  }
}
