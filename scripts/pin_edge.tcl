# The edge nearest a pin shape's centre, with that centre in database units
proc pin_edge {box die} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [list [lindex [lsort -stride 2 -index 1 -integer $distances] 0] $x $y]
}
