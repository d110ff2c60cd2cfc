set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
# A name that matches nothing is only a warning of the timer, so the Makefile
# rejects any STA warning in this session's log.
read_sdc constraints/huallaga_reg.sdc

set block [ord::get_db_block]

# CONSTRAINTS
set report $::env(CHECK_DIR)/check_setup_$::env(HREG_MODE).txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  fail "check_setup in mode $::env(HREG_MODE): [lindex [split $findings "\n"] 0]"
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, 10 expected"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}

# Each SRAM supply pin must carry a via up to the Metal5 stripes. Vias are kept
# in bins of one micron along x, since every pin is a narrow upright strip. Only
# R0 and MX occur, and both keep x.
set units [$block getDbUnitsPerMicron]
set vias [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal4"} {
        continue
      }
      for {set bin [expr {[$box xMin] / $units}]} {$bin <= [$box xMax] / $units} {incr bin} {
        dict lappend vias $net_name,$bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set supply_pins 0
foreach inst $macros {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set x0 [expr {[$box xMin] + [$geometry xMin]}]
        set x1 [expr {[$box xMin] + [$geometry xMax]}]
        if {$mirrored} {
          set y0 [expr {[$box yMin] + $height - [$geometry yMax]}]
          set y1 [expr {[$box yMin] + $height - [$geometry yMin]}]
        } else {
          set y0 [expr {[$box yMin] + [$geometry yMin]}]
          set y1 [expr {[$box yMin] + [$geometry yMax]}]
        }
        incr supply_pins
        set joined 0
        set key $net_name,[expr {($x0 + $x1) / 2 / $units}]
        foreach via [expr {[dict exists $vias $key] ? [dict get $vias $key] : {}}] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] has a pin shape at x [expr {double($x0) / $units}] without a via to the grid"
        }
      }
    }
  }
}
puts "SRAM supply pin shapes checked: $supply_pins"

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  }
}

if {$failures} {
  puts "flow checks: $failures failures in mode $::env(HREG_MODE)"
  exit 1
}
puts "flow checks: passed in mode $::env(HREG_MODE)"
