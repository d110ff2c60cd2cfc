# DIODES AT THE SRAMS
# The kit's antenna rules count the gates and the metal inside each SRAM, and the
# router's antenna check sees them only through the macro's abstract; a route
# that climbs to Metal4 or Metal5 before it reaches its driver can then break the
# rules in the GDS. Before global routing, an sg13g2_antennanp is placed beside
# every SRAM input that logic drives and beside every gate input that an SRAM
# output drives, so that the router joins each such gate to a diode on the
# lowest metal, whichever way the net is routed. An input held by a tie cell is
# left out: its driver is the tie cell beside the pin, joined on Metal1.
# make antenna measures the result on the GDS.

proc hreg_diode_place {block master name net x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return $inst
}

# The depth of the hard blockage that runs along a macro edge, in database units.
proc hreg_edge_keepout {block x edge y_edge} {
  set depth 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {$edge eq "bottom" && [$box yMax] == $y_edge} {
      set depth [expr {max($depth, [$box yMax] - [$box yMin])}]
    } elseif {$edge eq "top" && [$box yMin] == $y_edge} {
      set depth [expr {max($depth, [$box yMax] - [$box yMin])}]
    }
  }
  return $depth
}

proc hreg_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 1060 "sg13g2_antennanp is not in the library."
  }
  set height [$master getHeight]
  set count 0
  set at_inputs 0
  set at_gates 0
  set tied 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set tie 0
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tie 1
          }
        }
        if {$tie} {
          incr tied
          continue
        }
        # Beside the pin, beyond the hard keep-out along the pin edge
        set pbox [$iterm getBBox]
        set x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        if {[$pbox yMin] - [$mbox yMin] <= [$mbox yMax] - [$pbox yMax]} {
          set y [expr {[$mbox yMin] - [hreg_edge_keepout $block $x bottom [$mbox yMin]] - $height}]
        } else {
          set y [expr {[$mbox yMax] + [hreg_edge_keepout $block $x top [$mbox yMax]]}]
        }
        hreg_diode_place $block $master "macro_diode_$count" $net $x $y
        incr count
        incr at_inputs
      } elseif {$io eq "OUTPUT"} {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock] || [[$other getMTerm] getIoType] ne "INPUT"} continue
          if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
          set ibox [$inst getBBox]
          hreg_diode_place $block $master "macro_diode_$count" $net [$ibox xMin] [$ibox yMin]
          incr count
          incr at_gates
        }
      }
    }
  }
  utl::info FLW 1061 "Macro diodes: $at_inputs at SRAM inputs, $at_gates at gates that SRAM outputs drive; $tied SRAM inputs held by tie cells left out."
  global_connect
  detailed_placement
  check_placement -verbose
  return $count
}

hreg_macro_diodes
