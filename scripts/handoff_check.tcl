set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set design huallaga_reg
set corner typ_1p20V_25C
file mkdir $views/check

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# LAYOUT VIEWS
# The abstract is read back into the block's own database as a second library,
# and the GDS is opened with KLayout.
if {$step eq "layout"} {
  read_db $::env(CHECK_RESULTS)/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  read_lef -library $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$views/$design.lef has no macro $design"
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set missing [lmap name $ports { if {$name in $pins} continue; set name }]
  set extra [lmap name $pins { if {$name in $ports} continue; set name }]
  puts "lef: [llength $pins] pins, database [llength $ports] ports"
  if {[llength $missing] || [llength $extra]} {
    fail "lef pins differ from the ports: missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
  }
  puts "lef: size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy] (database units)"
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "lef size differs from the die"
  }

  set micron [$block getDbUnitsPerMicron]
  set box [exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
print(top.name, round(box.left * 1000), round(box.bottom * 1000), round(box.right * 1000), round(box.top * 1000))
} $views/$design.gds]
  lassign $box top x0 y0 x1 y1
  set expected [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  puts "gds: top cell $top, box $x0 $y0 $x1 $y1, die $expected (nm)"
  if {$micron != 1000} {
    fail "database unit is not 1 nm"
  }
  if {$top ne $design || [list $x0 $y0 $x1 $y1] ne $expected} {
    fail "gds top cell or box differs from the die"
  }
  puts "layout views: passed"
  exit
}

# PORT CONSTRAINTS
# The same in the flat block and around the model. Input delays are taken from
# the clock ports, because the model has no register to refer to, and the ports
# are driven ideally as when the views were written.
proc constrain {} {
  create_clock -name clk -period 7.407 [get_ports clk]
  create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
  set_clock_uncertainty -setup 0.22 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_load 0.020 [all_outputs]
  foreach {clock delay patterns} {
    clk 3.3 {cam_valid cam_sol cam_sof cam_data[*]}
    clk 4.0 {ref_valid ref_sol ref_sof ref_data[*]}
    reg_clk 10.0 {reg_req reg_write reg_addr[*] reg_wdata[*]}
  } {
    set_input_delay -max $delay -clock $clock [get_ports $patterns]
    set_input_delay -min 0.0 -clock $clock [get_ports $patterns]
  }
  foreach {clock delay patterns} {
    clk 4.0 {ref_ready}
    clk 3.0 {align_valid align_sol align_data[*] segment_valid segment_data[*]}
    reg_clk 10.0 {reg_ack reg_rdata[*]}
  } {
    set_output_delay -max $delay -clock $clock [get_ports $patterns]
    set_output_delay -min 0.0 -clock $clock [get_ports $patterns]
  }
}

# Worst setup and hold slack of every constrained data port, in ns.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_.*|test_mode)$} [regsub {\[.*} $name {}]]} {
      continue
    }
    foreach side {max min} {
      set path [find_timing_paths -from $port -path_delay $side]
      dict set slacks $name $side [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    if {[string match scan_out* $name]} {
      continue
    }
    foreach side {max min} {
      set path [find_timing_paths -to $port -path_delay $side]
      dict set slacks $name $side [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
  }
  return $slacks
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib_dir $platform/lib
if {[info exists ::env(CHECK_KIT)] && $::env(CHECK_KIT) ne ""} {
  set cell_lib_dir $::env(CHECK_KIT)/lib
}

# FLAT BLOCK
# The block with its own parasitics and without derates, because
# write_timing_model leaves the SDC's derates out of the model. The wrapper
# netlist for the model session is written here.
if {$step eq "flat"} {
  read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_$corner.lib
  }
  read_db $::env(CHECK_RESULTS)/6_final.odb
  read_spef $views/spef/${design}_$corner.spef
  constrain
  set file [open $views/check/flat_slacks.txt w]
  puts $file [port_slacks]
  close $file

  set directions {}
  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$bterm getIoType]]
    dict set widths $name [expr {max($bit, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
  }
  set file [open $views/check/top.v w]
  puts $file "module ${design}_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set top [dict get $widths $name]
    puts $file "  $direction [expr {$top < 0 ? {} : "\[$top:0\] "}]$name;"
  }
  puts $file "  $design u_block ([join [lmap name [dict keys $directions] { string cat .$name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  exit
}

# MODEL
# The wrapper links against the abstract and the Liberty model together, as the
# chip will.
if {$step eq "model"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $views/$design.lef
  read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib
  read_liberty $views/lib/${design}_$corner.lib
  read_verilog $views/check/top.v
  link_design ${design}_top
  constrain
  set model [port_slacks]
  set file [open $views/check/flat_slacks.txt]
  set flat [read $file]
  close $file

  set tolerance 0.005
  set worst 0.0
  set failures 0
  foreach {side word} {max setup min hold} {
    set flat_worst inf
    set model_worst inf
    dict for {name sides} $flat {
      set expected [dict get $sides $side]
      set found [dict get $model $name $side]
      if {$expected eq "none" || $found eq "none"} {
        if {$expected ne $found} {
          puts "FAIL $name $word: flat $expected, model $found"
          incr failures
        }
        continue
      }
      set flat_worst [expr {min($flat_worst, $expected)}]
      set model_worst [expr {min($model_worst, $found)}]
      set difference [expr {abs($found - $expected)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $tolerance} {
        puts [format "FAIL %s %s: flat %.4f, model %.4f ns" $name $word $expected $found]
        incr failures
      }
    }
    puts [format "%s: worst port slack flat %.4f, model %.4f ns" $word $flat_worst $model_worst]
  }
  puts [format "model: [dict size $flat] ports, largest difference %.4f ns, tolerance %.3f ns" $worst $tolerance]
  if {$failures} {
    fail "$failures port checks differ between the model and the flat block at $corner"
  }
  puts "timing model: passed at $corner"
  exit
}
error "unknown check step $step"
