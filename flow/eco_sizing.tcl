# SIZING FOR SLEW AND LOAD
# Used by the routed ECO stage of the flow and by the kit-update ECO. The pins over
# their slew or load limit, as the timer reads them on the loaded parasitics, get
# their net's driver sized up one drive at a time, with cells of the list given
# left out. Nothing is buffered, since a new net has no extracted parasitics.

# The pins that report_check_types lists over their slew or load limit
proc eco_electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The next stronger drive of a cell's own function, or NULL
proc eco_stronger_master {master dont_use} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> function drive]} {
    return NULL
  }
  foreach next {2 4 8 16} {
    set name ${function}_$next
    if {$next <= $drive || [llength [get_lib_cells -quiet */$name]] == 0} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    set candidate [[ord::get_db] findMaster $name]
    if {!$barred && $candidate ne "NULL"} {
      return $candidate
    }
  }
  return NULL
}

# Rounds of sizing, until no violator is left or no driver changes
proc eco_size_up_drivers {rounds dont_use} {
  for {set round 0} {$round < $rounds} {incr round} {
    set sized {}
    foreach name [eco_electrical_violators] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {$inst in $sized} continue
      set master [eco_stronger_master [$inst getMaster] $dont_use]
      if {$master eq "NULL"} {
        utl::warn FLW 972 "No stronger drive for [$inst getName] ([[$inst getMaster] getName]) on $name."
        continue
      }
      utl::info FLW 971 "Slew or load on $name: [$inst getName] [[$inst getMaster] getName] -> [$master getName]."
      $inst swapMaster $master
      lappend sized $inst
    }
    if {![llength $sized]} break
  }
}
