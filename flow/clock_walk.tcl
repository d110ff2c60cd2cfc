# CLOCK WALK
# Sourced by flow/clock_trunk.tcl after the tree step and by flow/clock_trim.tcl,
# so that the trim also runs in a session without the trunk's procedures.

# The register and SRAM clock pins and the clock gates below a net, through
# clock buffers and, with through_gates, through clock gates as well
proc clock_walk {net through_gates} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads are buffers with no output net.
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match *lgcp* $master]} {
        lappend gates $inst
        if {$through_gates} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc clock_sinks {net through_gates} {
  return [lindex [clock_walk $net $through_gates] 0]
}

proc clock_gates {net} {
  return [lindex [clock_walk $net 0] 1]
}
