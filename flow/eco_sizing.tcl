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

# SIZING ALONG FAILING PATHS
# The repair's own sizing follows the worst path and does not take recovery
# checks. Here every path that fails a max check at the corner (setup and
# recovery alike), one a endpoint, has each driver whose output slew is over the
# threshold (ns) sized up one drive, round after round. Clock nets are left alone.
proc eco_size_up_paths {corner threshold rounds dont_use} {
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [sta::find_timing_paths -path_delay max -scenes [sta::find_scene $corner] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
    set sized {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {![$pin is_driver] || [get_property $pin slew_max] <= $threshold} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        if {$inst in $sized || [[$inst getMaster] isBlock]} continue
        set master [eco_stronger_master [$inst getMaster] $dont_use]
        if {$master eq "NULL"} continue
        utl::info FLW 973 [format "Path to %s (%.3f ns): %s %s -> %s at %.3f ns slew." \
          [get_full_name [$end pin]] [expr {[$end slack] * 1e9}] [$inst getName] \
          [[$inst getMaster] getName] [$master getName] [get_property $pin slew_max]]
        $inst swapMaster $master
        lappend sized $inst
      }
    }
    if {![llength $sized]} break
  }
}

# DRIVERS THAT CANNOT BE SIZED
# An SRAM output has one strength, and some cells have no stronger drive. Such a
# driver gets a buffer beside it that takes all of its net's loads, so that it
# drives one input over a short wire.

# SRAM outputs whose load at the corner is at or over the share of their limit.
# The limit is the one max_capacitance of the SRAM's Liberty at that corner.
proc eco_macro_outputs_near_limit {corner liberty_corner share} {
  set scene [sta::find_scene $corner]
  set pins {}
  foreach cell [get_cells *] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isBlock]} continue
    set limit [eco_liberty_max_capacitance \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$liberty_corner.lib]
    foreach pin [get_pins -of_objects $cell] {
      if {![$pin is_driver]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || $net eq "NULL"} continue
      set load [$net capacitance $scene max]
      if {$load >= $share * $limit} {
        lappend pins [sta::sta_to_db_pin $pin]
        utl::info FLW 974 [format "%s drives %.2f fF against a limit of %.2f fF." \
          [get_full_name $pin] [expr {$load * 1e15}] [expr {$limit * 1e15}]]
      }
    }
  }
  return $pins
}

# The one max_capacitance value that a Liberty file gives, in farads
proc eco_liberty_max_capacitance {file} {
  set stream [open $file]
  set values [regexp -all -inline -- {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $stream]]
  close $stream
  set values [lsort -unique -real [lmap {match value} $values {set value}]]
  if {[llength $values] != 1} {
    utl::error FLW 976 "$file gives [llength $values] max_capacitance values, where one is read."
  }
  return [expr {[lindex $values 0] * 1e-12}]
}

# The driver pins of violators whose driver has no stronger drive
proc eco_unsizeable_violators {dont_use} {
  set drivers {}
  foreach name [eco_electrical_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver in $drivers} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [eco_stronger_master [$inst getMaster] $dont_use] eq "NULL"} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# A buffer of the master given beside each driver pin, which takes every load of
# the driver's net; placed at the pin and left for the caller to legalize.
# Returns the buffers.
proc eco_buffer_drivers {drivers master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach driver $drivers {
    set net [$driver getNet]
    set inst [$driver getInst]
    set name "hreg_output_buffer_[regsub -all {[^A-Za-z0-9_]+} [$inst getName]_[[$driver getMTerm] getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach term [$net getITerms] {
      if {$term eq $driver} continue
      $term disconnect
      $term connect $output
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$driver getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 975 "Output [$inst getName]/[[$driver getMTerm] getName] on [$net getName]: buffer $name."
    lappend buffers $buffer
  }
  return $buffers
}
