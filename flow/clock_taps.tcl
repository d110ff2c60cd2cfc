# CLOCK REGIONS
# The clk sinks are split by floorplan region: the band, the two side strips
# beside the macro block, the spine, and each channel on either side of the
# spine. Each region gets one tap for its flip-flops and one for its clock
# gates, and the tree builder builds below the taps alone. The trunk from the
# port to the taps is built after the tree by flow/clock_trunk.tcl.
source $::env(HREG_FLOORPLAN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $floorplan_band band_x0 band_y0 band_x1 band_y1
lassign $floorplan_macro_block block_x0 block_y0 block_x1 block_y1
lassign $floorplan_spine spine_x0 spine_y0 spine_x1 spine_y1

# Regions are cut to about 300 um on a side, which the tree builder spans with
# a few levels and little skew: the band in eight columns and four rows, each
# side strip and the spine in three, and each half of a channel in three.
proc cut_box {name box columns rows} {
  lassign $box x0 y0 x1 y1
  set pieces {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend pieces [list ${name}_${column}_$row \
        [expr {$x0 + ($x1 - $x0) * $column / $columns}] [expr {$y0 + ($y1 - $y0) * $row / $rows}] \
        [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]]
    }
  }
  return $pieces
}

set regions [cut_box band $floorplan_band 8 4]
lappend regions {*}[cut_box strip_west [list $core_x0 $block_y0 $block_x0 $core_y1] 1 3]
lappend regions {*}[cut_box strip_east [list $block_x1 $block_y0 $core_x1 $core_y1] 1 3]
lappend regions {*}[cut_box spine $floorplan_spine 1 3]
foreach entry $floorplan_partial_blockages {
  lassign $entry name density box
  if {![string match channel_* $name]} {
    continue
  }
  lassign $box x0 y0 x1 y1
  lappend regions {*}[cut_box ${name}_west [list $x0 $y0 $spine_x0 $y1] 3 1]
  lappend regions {*}[cut_box ${name}_east [list $spine_x1 $y0 $x1 $y1] 3 1]
}

# Distance from a point to a region, zero inside it
proc region_distance {region x y} {
  lassign $region name x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  return [expr {$dx + $dy}]
}

# PORT NET BUFFERS
# Placement's repair buffers the port net for wire length. Those buffers are
# taken out, so that every sink hangs on the port net and finds its tap.
set clock_net [[$block findBTerm clk] getNet]
proc port_net_buffers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# remove_buffers with no match takes out every buffer of the design, so each
# name is checked first.
for {set pass 0} {$pass < 8} {incr pass} {
  set names [port_net_buffers $clock_net]
  if {![llength $names]} {
    break
  }
  if {[llength [get_cells $names]] != [llength $names]} {
    utl::error FLW 1003 "Port net buffers not found by name: $names"
  }
  remove_buffers {*}$names
  utl::info FLW 1004 "Took [llength $names] buffers off the clk port net."
}
if {[llength [port_net_buffers $clock_net]]} {
  utl::error FLW 1005 "Buffers left on the clk port net: [port_net_buffers $clock_net]"
}

# SINKS BY REGION
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $micron}]
  set y [expr {double($y) / $micron}]
  set best ""
  set best_distance 1e9
  foreach region $regions {
    set distance [region_distance $region $x $y]
    if {$distance < $best_distance} {
      set best [lindex $region 0]
      set best_distance $distance
    }
  }
  set kind [expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "flop"}]
  dict lappend groups "$best $kind" [list $iterm $x $y]
}

# A buffer at the centre of a group of loads, driving them on a net of its own
proc drive_group {master name group} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

proc split_loads {loads count span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $count && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $count $span] \
    [split_loads [lrange $sorted $half end] $count $span]]
}

# CLOCK LEVELS
# Sinks are grouped into leaves of up to eight within 100 um, and the leaves
# into groups of up to eight, level by level, until eight or fewer nodes are
# left for the caller's driver. Every sink of a driver thus sits at the same
# depth, where the tree builder left some flip-flops a level above their
# neighbours and 0.2 ns early.
set ::hreg_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::hreg_middle_master [[ord::get_db] findMaster sg13g2_buf_16]
proc build_levels {prefix loads} {
  set nodes {}
  set index 0
  foreach group [split_loads $loads 8 100] {
    lappend nodes [drive_group $::hreg_leaf_master ${prefix}_leaf_$index $group]
    incr index
  }
  set level 0
  while {[llength $nodes] > 8} {
    set upper {}
    set index 0
    foreach group [split_loads $nodes 8 1e9] {
      lappend upper [drive_group $::hreg_middle_master ${prefix}_level${level}_$index $group]
      incr index
    }
    set nodes $upper
    incr level
  }
  return $nodes
}

# TAPS
# A tap sits at the centre of gravity of what it drives. Its input stays on the
# port net until the trunk is built. A region's flip-flops hang below their tap
# in levels. The clock gates of a region are split into groups of at most eight
# within 400 um, each with a tap of its own that drives them directly.
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::hreg_clock_taps {}
dict for {key sinks} $groups {
  lassign $key region kind
  if {$kind eq "flop"} {
    set top [build_levels hreg_tree_$region $sinks]
    set groups_here [list $top]
  } else {
    set groups_here [split_loads $sinks 8 400]
  }
  set index 0
  foreach group $groups_here {
    set name [expr {$kind eq "gate" ? "hreg_clock_tap_${region}_gate_$index" : "hreg_clock_tap_${region}_flop"}]
    lassign [drive_group $tap_master $name $group] input x y
    $input connect $clock_net
    lappend ::hreg_clock_taps [list [$input getInst] $kind $region]
    utl::info FLW 1001 [format "Clock tap %s: %d sinks around (%.0f, %.0f) um." $name [llength $sinks] $x $y]
    incr index
  }
}

# GATED CLOCKS
# Each clock gate drives a root buffer beside it, and the root the levels of
# its flip-flops.
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set prefix "hreg_gated_[regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]"
  set root [drive_group $::hreg_middle_master ${prefix}_root [build_levels $prefix $loads]]
  [lindex $root 0] connect $gated
  lassign [$gate getLocation] x y
  [[lindex $root 0] getInst] setLocation $x $y
}

# TREE NETS
# With a net list the builder buffers only the nets named, here reg_clk alone.
# Every clk net below the taps is built above.
set tree_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list [join $tree_nets { }]]"
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hreg_(tree|gated)_} [$inst getName]]} {
    incr tree_buffers
  }
}
utl::info FLW 1002 "[llength $::hreg_clock_taps] clock taps and $tree_buffers buffers below them; the tree builder takes reg_clk."
