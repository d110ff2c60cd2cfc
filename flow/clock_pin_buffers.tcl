# CLOCK PIN BUFFERS
# A few flip-flops in the macro block's channels hang on long branch nets of the
# tree, beside the leaf buffers that those nets feed, and see a slow edge at the
# far end of the wire. Each register clock pin whose slew is over the threshold
# gets a buffer of its own beside it, so that the wire ends on a buffer input and
# the pin sees a fast edge. The threshold is in ns at the worst loaded corner; the
# slow corner's slew bounds the typical one, at which the clock pin limit of
# 150 ps applies, and these wire-bound slews differ little between the two.

# The register clock pins over the threshold, each with its slew
proc hreg_clock_pins_over {threshold} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      lappend pins [list $iterm $slew]
    }
  }
  return $pins
}

# A buffer beside each of the pins, placed at its register and left for the
# caller to legalize. Returns the buffers and the tree nets that lost a pin.
proc hreg_clock_pin_buffers {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set buffers {}
  set inputs {}
  foreach entry $pins {
    lassign $entry iterm slew
    set inst [$iterm getInst]
    set input [$iterm getNet]
    set name "hreg_clock_pin_buffer_[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 970 [format "Clock pin %s/CLK at %.3f ns slew on %s: buffer %s." \
      [$inst getName] $slew [$input getName] $name]
    lappend buffers $buffer
    if {$input ni $inputs} {
      lappend inputs $input
    }
  }
  return [list $buffers $inputs]
}
