set database build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.odb
if {[info exists ::env(FEED_ODB)]} {
  set database $::env(FEED_ODB)
}
set output signoff/huallaga_reg.sources.toml
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHIP STRAPS
# The chip's TopMetal2 straps run across the block every 75.6 um, VDD and VSS
# in turn, so each net meets every stripe of its own once in 151.2 um. The
# block sits on the chip's strap grid with its lower edge, which puts the
# first VDD strap 37.8 um and the first VSS strap 113.4 um above it.
set strap_pitch 151.2
set strap_start {VDD 37.8 VSS 113.4}
set die_bottom [expr {[[$block getDieArea] yMin] / double($micron)}]

# BLOCK STRIPES
# The supply pins are the vertical TopMetal1 stripes. A crossing within half a
# stripe width of the stripe's end is left out.
set lines {}
foreach {name start} $strap_start {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name in $database"
  }
  set stripes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] <= [$box getDX]} {
        continue
      }
      lappend stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $stripes] == 0} {
    error "net $name has no TopMetal1 stripes in $database"
  }

  lappend lines "$name = \["
  set count 0
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe left right bottom top
    set width [expr {($right - $left) / double($micron)}]
    set x [expr {($left + $right) / 2.0 / $micron}]
    set low [expr {$bottom / double($micron) + $width / 2.0}]
    set high [expr {$top / double($micron) - $width / 2.0}]
    set points {}
    for {set index 0} {1} {incr index} {
      set y [expr {$die_bottom + $start + $index * $strap_pitch}]
      if {$y > $high} {
        break
      }
      if {$y >= $low} {
        lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
      }
    }
    if {[llength $points] == 0} {
      error "stripe of $name at x = $x um meets no strap"
    }
    lappend lines "  [join $points {, }],"
    incr count [llength $points]
  }
  lappend lines "\]"
  puts "$name: [llength $stripes] stripes, $count feed points"
}

# OUTPUT
set channel [open $output w]
puts $channel "# Written by scripts/feed_points.tcl from $database. Do not edit."
puts $channel "# After a change of the die or the grid, rewrite it with"
puts $channel "#   openroad -exit scripts/feed_points.tcl   (FEED_ODB=PATH for another database)"
puts $channel "# The points are the crossings of the block's TopMetal1 stripes with the chip's"
puts $channel "# TopMetal2 straps, where the chip feeds the block."
puts $channel ""
puts $channel "\[power.sources\]"
puts $channel [join $lines "\n"]
close $channel
