# CLOCK TRUNK
# The port drives a root buffer beside it, and the root a trunk east along the
# port's row. Each tap, and each SRAM column, takes a branch from the nearest
# trunk stage along a path that keeps to the band, the spine and the channels.
# Trunk and branches have a buffer at least every 300 um. Delay runs at the
# taps then balance the taps against each other.
source $::env(HREG_FLOORPLAN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set advance 0.8
# At the slow corner a stage of sg13g2_buf_16 costs 0.14 ns on 200 um of wire
# and 0.18 ns on 400 um, so 400 um stages reach the farthest tap, about 2.7 mm
# from the port, in 1.2 ns where 200 um stages would take 1.9 ns.
set segment 400.0
set ::hreg_segment $segment
# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
set ::hreg_stage_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]

# WIRE ESTIMATE
# The flow's clock estimate was fitted on a tree routed mostly on Metal2 and
# Metal3 with many vias, and carries about three times the resistance of this
# trunk on Metal3 to Metal5. On the first run of this tree, global route read
# the farthest taps 0.22 ns earlier than that estimate and the nearest ones
# no earlier. The tree is therefore balanced on the upper layers' own values.
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
if {[info exists ::env(CORNERS)] && "fast" in $::env(CORNERS)} {
  set_wire_rc -corner fast -clock -layers {Metal3 Metal4 Metal5}
}

lassign $floorplan_band band_x0 band_y0 band_x1 band_y1
lassign $floorplan_macro_block block_x0 block_y0 block_x1 block_y1
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1
set spine_x [expr {($spine_x0 + $spine_x1) / 2.0}]
set ::hreg_clock_routes [list $block_x0 $block_x1 $block_y0 $spine_x]

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc place_buffer {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A buffer on a new net. The buffer's input is left for the caller to connect.
proc new_clock_buffer {master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $buffer
}

proc buffer_output {buffer} {
  return [[$buffer findITerm X] getNet]
}

# ROUTES
# Waypoints from one point to another. A path into the macro block keeps to the
# spine and then runs along its channel, and a path to a side strip climbs the
# strip, so that no buffer falls on a macro.
proc clock_path {from to} {
  lassign $::hreg_clock_routes block_x0 block_x1 block_y0 spine_x
  lassign $from x0 y0
  lassign $to x1 y1
  if {$y1 > $block_y0 - 1.0 && $x1 > $block_x0 && $x1 < $block_x1} {
    return [list $from [list $spine_x $y0] [list $spine_x $y1] $to]
  }
  return [list $from [list $x1 $y0] $to]
}

proc path_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# The point at a distance along a path
proc path_point {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] xa ya
    lassign [lindex $points $i] xb yb
    set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$distance <= $step || $i == [llength $points] - 1} {
      set share [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
      return [list [expr {$xa + ($xb - $xa) * $share}] [expr {$ya + ($yb - $ya) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# A chain of buffers from a net to a load pin along a path, spread evenly so
# that no segment is longer than the stage length, or of a given number of
# buffers. The driver of the net feeds the first segment, or with at_start
# the first buffer sits at the start, so that a trunk stage drives no long
# branch wire of its own.
proc chain_stages {points} {
  return [expr {max(0, int(ceil([path_length $points] / $::hreg_segment)) - 1)}]
}

proc build_chain {name input load points {stages ""} {at_start 0}} {
  set length [path_length $points]
  if {$stages eq ""} {
    set stages [expr {[chain_stages $points] + $at_start}]
  }
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [new_clock_buffer $::hreg_stage_master "${name}_$stage"]
    [$buffer findITerm A] connect $net
    set share [expr {$at_start ? double($stage) / $stages : ($stage + 1) / double($stages + 1)}]
    lassign [path_point $points [expr {$length * $share}]] x y
    place_buffer $buffer $x $y
    set net [buffer_output $buffer]
  }
  $load disconnect
  $load connect $net
  return $stages
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# DELAY CHAINS
# A run of small buffers in front of a pin, beside its cell, for a delay in ns.
# sg13g2_buf_2 gives about 125 ps at the slow corner and sg13g2_buf_4 about
# 20 ps more, so a run of n stages spans 0.125 n to 0.145 n ns in steps of
# 20 ps, and the count is the one that comes closest to the delay. Below
# 0.75 ns the spans leave gaps of up to 0.105 ns, which the trim below closes
# (flow/clock_trim.tcl). The run keeps the nominal delay of what was built.
# Calling it again replaces the run, so the balance loop can lengthen or
# shorten it.
set ::hreg_delay_chains [dict create]
proc delay_masters {delay} {
  set best_count 0
  set best_slow 0
  set best_error $delay
  for {set count 1} {$count <= int(ceil($delay / 0.125)) + 1} {incr count} {
    set slow [expr {max(0, min($count, int(round(($delay - 0.125 * $count) / 0.02))))}]
    set error [expr {abs(0.125 * $count + 0.02 * $slow - $delay)}]
    if {$error < $best_error - 1e-9} {
      set best_count $count
      set best_slow $slow
      set best_error $error
    }
  }
  return [concat [lrepeat $best_slow sg13g2_buf_4] [lrepeat [expr {$best_count - $best_slow}] sg13g2_buf_2]]
}

proc set_delay_chain {key load delay} {
  if {[dict exists $::hreg_delay_chains $key]} {
    lassign [dict get $::hreg_delay_chains $key] source buffers
    $load disconnect
    foreach buffer $buffers {
      set output [buffer_output $buffer]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  } else {
    set source [$load getNet]
  }
  lassign [iterm_point $load] x y
  set net $source
  set buffers {}
  set index 0
  foreach name [delay_masters $delay] {
    set buffer [new_clock_buffer [[ord::get_db] findMaster $name] "${key}_delay_$index"]
    [$buffer findITerm A] connect $net
    place_buffer $buffer $x $y
    lappend buffers $buffer
    set net [buffer_output $buffer]
    incr index
  }
  $load disconnect
  $load connect $net
  set nominal [expr {0.125 * [llength $buffers] + 0.02 * [llength [lsearch -all [delay_masters $delay] sg13g2_buf_4]]}]
  dict set ::hreg_delay_chains $key [list $source $buffers $nominal]
}

proc chain_delay {key} {
  if {![dict exists $::hreg_delay_chains $key]} {
    return 0.0
  }
  return [lindex [dict get $::hreg_delay_chains $key] 2]
}

# ARRIVALS
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The walk below a clock net (clock_walk, clock_sinks, clock_gates)
source [file join [file dirname [info script]] clock_walk.tcl]

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc refresh {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# ROOT
# The tree step's wire repair may have buffered the port net on its way to the
# taps. Those buffers are removed, and the port net then drives the root alone.
proc clear_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hreg_clock_tap_* [$inst getName]]} {
      $iterm disconnect
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [buffer_output $inst]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        clear_clock_net $output
        odb::dbNet_destroy $output
      }
    } else {
      utl::error FLW 1015 "[$inst getName] hangs on the clk port net outside the taps."
    }
  }
}

set port_net [[$block findBTerm clk] getNet]
clear_clock_net $port_net
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [$port_box xMax]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root [new_clock_buffer $root_master hreg_clock_root]
place_buffer $root [expr {$port_x + 2.0}] $port_y
[$root findITerm A] connect $port_net

# TRUNK
# The trunk runs east along the port's row as far as the easternmost branch,
# which starts at its tap's column, or at the spine for the macro block.
proc branch_start {point} {
  lassign $::hreg_clock_routes block_x0 block_x1 block_y0 spine_x
  lassign $point x y
  return [expr {$y > $block_y0 - 1.0 && $x > $block_x0 && $x < $block_x1 ? $spine_x : $x}]
}

set trunk_end [branch_start [list $spine_x $block_y1]]
foreach tap $::hreg_clock_taps {
  set trunk_end [expr {max($trunk_end, [branch_start [iterm_point [[lindex $tap 0] findITerm A]]])}]
}
set trunk_stages [expr {max(1, int(ceil(($trunk_end - $port_x) / $segment)))}]
set trunk {}
set net [buffer_output $root]
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set buffer [new_clock_buffer $root_master hreg_clock_trunk_$stage]
  [$buffer findITerm A] connect $net
  place_buffer $buffer [expr {$port_x + ($trunk_end - $port_x) * ($stage + 1) / $trunk_stages}] $port_y
  lappend trunk $buffer
  set net [buffer_output $buffer]
}
set ::hreg_clock_trunk [list $trunk $port_y $segment]

# The trunk stage nearest a branch's start. A stage at the kit's fanout limit
# of 8 gets a twin beside it, driven from the same net where that net has
# room, and otherwise the nearest stage with room takes the branch.
proc trunk_stage {x} {
  set stages {}
  foreach buffer [lindex $::hreg_clock_trunk 0] {
    lappend stages [list $buffer [expr {abs([lindex [iterm_point [$buffer findITerm A]] 0] - $x)}]]
  }
  set stages [lsort -real -index 1 $stages]
  foreach entry $stages {
    set buffer [lindex $entry 0]
    if {[lindex $entry 1] > [lindex $stages 0 1] + 1.0} {
      break
    }
    if {[llength [[buffer_output $buffer] getITerms]] < 8} {
      return $buffer
    }
  }
  set stage [lindex $stages 0 0]
  set input [[$stage findITerm A] getNet]
  if {[llength [$input getITerms]] < 8} {
    set twin [new_clock_buffer [$stage getMaster] "[$stage getName]_twin[llength $stages]"]
    [$twin findITerm A] connect $input
    lassign [$stage getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    lset ::hreg_clock_trunk 0 [linsert [lindex $::hreg_clock_trunk 0] 0 $twin]
    return $twin
  }
  foreach entry $stages {
    if {[llength [[buffer_output [lindex $entry 0]] getITerms]] < 8} {
      return [lindex $entry 0]
    }
  }
  utl::error FLW 1016 "No trunk stage has room for another branch."
}

proc attach_branch {name load point} {
  lassign $::hreg_clock_trunk trunk port_y segment
  set stage [trunk_stage [branch_start $point]]
  set points [clock_path [list [lindex [iterm_point [$stage findITerm A]] 0] $port_y] $point]
  $load disconnect
  return [build_chain $name [buffer_output $stage] $load $points "" 1]
}

# SRAM COLUMNS
# Each column's clock pins are fed from a column buffer on the spine's edge, at
# the pins' mean height, by branches of equal stage count along the spine and
# the channels. The column buffer takes a branch of its own from the trunk,
# ahead of the regions, so that it starts from the stage at the spine.
set columns [dict create]
foreach entry $::hreg_sram_clock_pins {
  set iterm [lindex $entry 0]
  set side [expr {[lindex [iterm_point $iterm] 0] < $spine_x ? "west" : "east"}]
  dict lappend columns $side $iterm
}
set ::hreg_sram_columns {}
dict for {side pins} $columns {
  set column_y [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [iterm_point $iterm] 1 }]] / [llength $pins]}]
  set column_x [expr {$side eq "west" ? $spine_x0 + 4.0 : $spine_x1 - 4.0}]
  set column_point [list $column_x $column_y]
  set column [new_clock_buffer $root_master hreg_sram_clock_$side]
  place_buffer $column $column_x $column_y
  set stages 0
  foreach iterm $pins {
    set stages [expr {max($stages, [chain_stages [clock_path $column_point [iterm_point $iterm]]])}]
  }
  foreach iterm $pins {
    # The instance name carries escaped brackets, whose backslashes a SPEF reader rejects.
    set name "hreg_sram_clock_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
    build_chain $name [buffer_output $column] $iterm [clock_path $column_point [iterm_point $iterm]] $stages
  }
  set branch_stages [attach_branch hreg_sram_branch_$side [$column findITerm A] $column_point]
  lappend ::hreg_sram_columns [list $column $side]
  utl::info FLW 1011 [format "SRAM column %s: %d clock pins on branches of %d stages from (%.0f, %.0f) um, %d stages from the trunk." \
    $side [llength $pins] $stages $column_x $column_y $branch_stages]
}
# BRANCHES
# Each region takes one branch from the trunk to the centre of its taps, where
# the branch drives fan buffers of at most eight loads each, which spread to
# the taps along straight paths inside the region.
set regions [dict create]
foreach tap $::hreg_clock_taps {
  dict lappend regions [lindex $tap 2] [lindex $tap 0]
}
set branch_buffers 0
dict for {region taps} $regions {
  set points [lmap tap $taps { iterm_point [$tap findITerm A] }]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set fan_count [expr {int(ceil([llength $taps] / 8.0))}]
  set fans {}
  for {set index 0} {$index < $fan_count} {incr index} {
    set fan [new_clock_buffer $root_master hreg_clock_region_${region}_$index]
    place_buffer $fan {*}$centre
    lappend fans $fan
  }
  incr branch_buffers [attach_branch hreg_clock_branch_$region [[lindex $fans 0] findITerm A] $centre]
  set branch_net [[[lindex $fans 0] findITerm A] getNet]
  foreach fan [lrange $fans 1 end] {
    [$fan findITerm A] connect $branch_net
  }
  set index 0
  foreach tap [lsort -real -index 1 [lmap tap $taps { list $tap [lindex [iterm_point [$tap findITerm A]] 0] }]] {
    set tap [lindex $tap 0]
    set fan [lindex $fans [expr {$index * $fan_count / [llength $taps]}]]
    set input [$tap findITerm A]
    lassign $centre x0 y0
    lassign [iterm_point $input] x1 y1
    build_chain hreg_clock_fan_[$tap getName] [buffer_output $fan] $input [list $centre [list $x1 $y0] [list $x1 $y1]]
    incr index
  }
}
utl::info FLW 1010 [format "Clock trunk: %d stages east to x = %.0f um on y = %.0f um, %d buffers on %d region branches, %d taps." \
  $trunk_stages $trunk_end $port_y $branch_buffers [dict size $regions] [llength $::hreg_clock_taps]]

refresh

# BALANCE
# Each round measures the mean arrival below every balance point and sets its
# delay run to what it lacks against the latest point without one. Inside
# each tap of clock gates the points are the gates, then the points are the
# taps and the SRAM columns, which aim the advance ahead of the taps.
proc balance {points {target ""}} {
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap point $points { expr {[lindex $point 2] - [chain_delay [lindex $point 0]]} }]]
  }
  foreach point $points {
    lassign $point key load arrival
    set delay [expr {max(0.0, [chain_delay $key] + $target - $arrival)}]
    if {abs($delay - [chain_delay $key]) > 0.01} {
      set_delay_chain $key $load $delay
    }
  }
  return $target
}

set gate_taps {}
foreach tap $::hreg_clock_taps {
  lassign $tap buffer kind region
  if {$kind eq "gate"} {
    lappend gate_taps $buffer
  }
}

for {set round 0} {$round < 5} {incr round} {
  foreach buffer $gate_taps {
    set points {}
    foreach gate [clock_gates [buffer_output $buffer]] {
      set sinks [clock_sinks [[$gate findITerm GCLK] getNet] 1]
      if {[llength $sinks]} {
        set key "hreg_clock_gate_[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]"
        lappend points [list $key [$gate findITerm CLK] [mean_arrival $sinks]]
      }
    }
    if {[llength $points]} {
      balance $points
    }
  }
  refresh

  set points {}
  foreach tap $::hreg_clock_taps {
    set buffer [lindex $tap 0]
    lappend points [list "[$buffer getName]_balance" [$buffer findITerm A] [mean_arrival [clock_sinks [buffer_output $buffer] 1]]]
  }
  set times [lmap point $points { lindex $point 2 }]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  foreach column $::hreg_sram_columns {
    set buffer [lindex $column 0]
    lappend points [list "[$buffer getName]_balance" [$buffer findITerm A] \
      [expr {[mean_arrival [clock_sinks [buffer_output $buffer] 0]] + $advance}]]
  }
  utl::info FLW 1012 [format "Clock balance round %d: taps %.3f to %.3f ns, SRAM columns %s ns with the advance." \
    $round [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [join [lmap point [lrange $points [llength $times] end] { format %.3f [lindex $point 2] }] " and "]]
  if {$round == 4} {
    break
  }
  # The target is fixed in the first round, so that a run that overshoots is
  # shortened again rather than setting a later target for the others.
  if {$round == 0} {
    set target [balance $points]
  } else {
    balance $points $target
  }
  refresh
}
foreach point $points {
  lassign $point key load arrival
  utl::info FLW 1013 [format "Balance point %s: %.3f ns, delay run %.3f ns." $key $arrival [chain_delay $key]]
}

# TRIM
# Each group's root and each leaf is sized to close what the runs' steps
# leave (flow/clock_trim.tcl).
source [file join [file dirname [info script]] clock_trim.tcl]
clock_trim
refresh

# ROUTING RULE
# Trunk, branch and SRAM column nets get double spacing, and the router keeps
# every clock net that drives buffers on Metal3 to Metal5, so that the routed
# trunk keeps close to the delays that it was balanced with.
create_ndr -name hreg_clock_trunk -spacing *2 -width *1
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^hreg_(clock|sram)_} [$net getName]]} {
    assign_ndr -ndr hreg_clock_trunk -net [$net getName]
    incr ruled
  }
}
utl::info FLW 1014 "Double spacing on $ruled trunk and branch nets."
