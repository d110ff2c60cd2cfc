read_db $::env(UNIT_ODB)
set block [ord::get_db_block]

# CELLS BY KIND
# Registers and other named cells carry their unit in the flat name
# (u_tracker.state_reg). Synthesis numbers every other logic cell (_123456_), and
# the unit of those is found from their connections below. Buffers and inverters
# that the flow added (clock tree, repairs, ports) have names of their own. They
# are drawn apart but pass units on like numbered cells.
set unit {}
set macros {}
set added {}
set numbered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[regexp {^(u_[^.]+)\.} $name -> prefix]} {
    dict set unit $name $prefix
  } elseif {![regexp {^_\d+_} $name] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    dict set added $name 1
    dict set numbered $name 1
  } else {
    dict set numbered $name 1
  }
}
set named [dict size $unit]

# CONNECTIONS
set fanout {}
set fanin {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [[$term getInst] getName]
    } elseif {[$term isInputSignal]} {
      lappend loads [[$term getInst] getName]
    }
  }
  if {[$net getSigType] eq "CLOCK"} {
    foreach name [concat $drivers $loads] { dict set clock_cells $name 1 }
    continue
  }
  foreach driver $drivers { dict lappend fanout $driver {*}$loads }
  foreach load $loads { dict lappend fanin $load {*}$drivers }
}

# UNITS OF NUMBERED CELLS
# A numbered cell takes the unit that most of its loads have, which gives logic
# the unit of the registers that it feeds. The units spread back from the named
# cells one logic level per pass. Cells that reach no named cell that way, such
# as logic that drives only output ports, take the unit of their drivers.
proc majority {neighbours} {
  set votes {}
  foreach neighbour $neighbours {
    if {[dict exists $::unit $neighbour]} {
      dict incr votes [dict get $::unit $neighbour]
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
}

proc spread {forward backward} {
  set frontier [dict keys $::unit]
  set found_total 0
  while {[llength $frontier]} {
    set candidates {}
    foreach name $frontier {
      if {![dict exists $backward $name]} continue
      foreach neighbour [dict get $backward $name] {
        if {[dict exists $::numbered $neighbour] && ![dict exists $::unit $neighbour]} {
          dict set candidates $neighbour 1
        }
      }
    }
    set found {}
    foreach name [dict keys $candidates] {
      set choice [majority [dict get $forward $name]]
      if {$choice ne ""} {
        dict set found $name $choice
      }
    }
    set ::unit [dict merge $::unit $found]
    incr found_total [dict size $found]
    set frontier [dict keys $found]
  }
  return $found_total
}

set by_loads [spread $fanout $fanin]
set by_drivers [spread $fanin $fanout]

# RECTANGLES
# One line per cell for scripts/unit_image.py: the die, every macro with its name,
# and every placed cell with its unit. A cell that the flow added is clock when it
# has a pin on a clock net (tree buffers and their dummy loads), otherwise buffer.
set out [open $::env(UNIT_RECTANGLES) w]
set die [$block getDieArea]
puts $out "database [$block getDbUnitsPerMicron] [file tail $::env(UNIT_ODB)]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst $macros {
  set box [$inst getBBox]
  puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ {}} [$inst getName]]"
}
set counts {}
set unplaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  if {[dict exists $added $name]} {
    set kind [expr {[dict exists $clock_cells $name] ? "clock" : "buffer"}]
  } elseif {[dict exists $unit $name]} {
    set kind [dict get $unit $name]
  } elseif {[dict exists $numbered $name]} {
    set kind unknown
  } else {
    continue
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind"
}
close $out

puts "cells named by unit $named, given the unit of their loads $by_loads, of their drivers $by_drivers"
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-16s %7d" $kind $count]
}
if {$unplaced} {
  utl::error FLW 982 "$unplaced cells of $::env(UNIT_ODB) are not placed."
}
