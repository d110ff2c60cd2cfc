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
# directly or through buffers, and feeds one flip-flop of its own domain and
# nothing else. That flip-flop, its second stage, is returned.
proc second_stage {inst domains} {
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || $output eq "NULL"} {
    return ""
  }
  set driver [driver_of $data]
  if {$driver eq "NULL"} {
    return ""
  }
  set source [$driver getInst]
  while {[regexp {^sg13g2_buf_} [[$source getMaster] getName]]} {
    set driver [driver_of [[$source findITerm A] getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
  }
  set constant [string match sg13g2_tie* [[$source getMaster] getName]]
  set crossing [expr {[dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $inst]}]
  if {!$constant && !$crossing} {
    return ""
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $loads} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    return ""
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set next [lindex $loads 0]
  if {![dict exists $domains $next] || [dict get $domains $next] ne [dict get $domains $inst]} {
    return ""
  }
  return $next
}

proc is_first_stage {inst domains} {
  return [expr {[second_stage $inst $domains] ne ""}]
}
