# CLOCK GATE CLONES
# A gate whose flip-flops spread wider than a cluster gets a copy for each group
# of them, placed at the group's centre. The builder then makes a short subtree
# for each group, where one subtree across the array had leaf nets of several
# hundred um (501 ps of clock slew at the typical corner).
set block [ord::get_db_block]
set clone_span [expr {300 * [$block getDbUnitsPerMicron]}]

proc split_sinks {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width <= $span && $height <= $span) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $span] [split_sinks [lrange $sorted $half end] $span]]
}

set clones 0
set cloned_gates 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {[$master getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $clone_span]
  if {[llength $groups] < 2} {
    continue
  }
  incr cloned_gates
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 951 "Cloned $cloned_gates clock gates into $clones more copies."

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock net before the tree is built, so that
# the builder balances the flip-flops alone. flow/cts_repair.tcl joins them again
# from an early point of the tree, about 0.8 ns ahead of the flip-flops.
set ::hreg_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::hreg_sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Took [llength $::hreg_sram_clock_pins] SRAM clock pins off the tree."

source [file join [file dirname [info script]] clock_taps.tcl]
