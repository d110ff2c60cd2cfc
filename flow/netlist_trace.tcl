proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_domains {masters} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      dict set domains $inst [clock_port [$inst findITerm CLK]]
    }
  }
  return $domains
}

# A synchronizer's first stage samples another domain's flip-flop or a constant,
# directly or through buffers.
proc is_first_stage {inst domains} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_of $data]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  while {[regexp {^sg13g2_buf_} [[$source getMaster] getName]]} {
    set driver [driver_of [[$source findITerm A] getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst]}]
}
