# CLOCK TREE WALK
# Buffers, inverters and integrated clock gates pass the clock on; every other
# load of a clock net ends the walk there.
proc clock_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::clock_tree_masters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::clock_tree_masters($name) [expr {[string match *lgcp* $name]
      || ($cell ne "" && ([$cell is_buffer] || [$cell is_inverter]))}]
  }
  return $::clock_tree_masters($name)
}

# The nets of every clock's tree, from its source port down, each net once and
# parents ahead of their children.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set seen [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set pending [list [$bterm getNet]]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || ![clock_tree_cell [$iterm getInst]]} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return $nets
}

# The cell or port that drives a clock net, as {kind object}
proc clock_net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [list iterm $driver]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return [list none NULL]
}
