if {![info exists ::env(PIN_ODB)] || ![info exists ::env(PIN_RUN)] || $::env(PIN_RUN) eq ""} {
  utl::error FLW 980 "Set PIN_ODB to the database and PIN_RUN to the name of its run."
}
if {[info exists ::env(PIN_TABLE)]} {
  file delete $::env(PIN_TABLE)
}
source [file join [file dirname [info script]] pin_edge.tcl]
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# ROWS
# One row per interface group, in the order west, north, east, south. A bus is
# written with its bit range, and every bit of it must be a placed port.
set groups {
  {cam_data[0..31]}
  {cam_sof cam_sol cam_valid rst_n}
  {clk}
  {ref_data[0..63] ref_sof ref_sol ref_valid ref_ready}
  {align_data[0..63] align_valid align_sol}
  {segment_data[0..31] segment_valid}
  {reg_addr[0..7] reg_write reg_req reg_rst_n reg_clk}
  {reg_wdata[0..31]}
  {reg_ack reg_rdata[0..31]}
  {scan_in[0..7] scan_out[0..7] scan_en test_mode}
}

proc microns {value} {
  set text [format "%.2f" [expr {$value / $::micron}]]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

# PIN PLACES
set problems {}
set listed {}
set rows {}
foreach group $groups {
  set names {}
  foreach port $group {
    if {[regexp {^(.*)\[(\d+)\.\.(\d+)\]$} $port -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  set edges {}
  set layers {}
  set positions {}
  foreach name $names {
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend problems "no port $name"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] in {NONE UNPLACED} || [llength [$bpin getBoxes]] == 0} {
      lappend problems "port $name is not placed"
      continue
    }
    set box [lindex [$bpin getBoxes] 0]
    lassign [pin_edge $box $die] edge x y
    lappend edges $edge
    lappend layers [[$box getTechLayer] getName]
    lappend positions [expr {$edge in {west east} ? $y - [$die yMin] : $x - [$die xMin]}]
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {[llength $edges] > 1 || [llength $layers] > 1} {
    lappend problems "group [join $group {, }] spans edges {$edges} and layers {$layers}"
    continue
  }
  if {![llength $positions]} continue
  set span [microns [tcl::mathfunc::min {*}$positions]]
  if {[llength $positions] > 1} {
    append span " to " [microns [tcl::mathfunc::max {*}$positions]]
  }
  lappend rows [list $edges $layers [join [lmap port $group { string cat ``$port`` }] ", "] $span]
}

# EVERY PORT LISTED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend problems "port [$bterm getName] is in no group"
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  utl::error FLW 981 "No table written for $::env(PIN_ODB), see the FAIL lines above."
}

# TABLE
set lines [list \
  ".. Written by make pin-table (scripts/pin_table.tcl) from [file tail $::env(PIN_ODB)]." \
  "" \
  ".. list-table:: Pins of $::env(PIN_RUN) (um)" \
  "   :header-rows: 1" \
  "" \
  "   * - Edge" \
  "     - Layer" \
  "     - Ports" \
  "     - Span"]
foreach row $rows {
  lassign $row edge layer ports span
  lappend lines "   * - $edge" "     - $layer" "     - $ports" "     - $span"
}
if {[info exists ::env(PIN_TABLE)]} {
  set file [open $::env(PIN_TABLE) w]
  puts $file [join $lines "\n"]
  close $file
}
puts [join $lines "\n"]
