set view $::env(HANDOFF_VIEW)
set results $::env(HANDOFF_RESULTS)
set out $::env(HANDOFF_OUT)
set design huallaga_reg

# LIBRARIES
# HANDOFF_KIT names an updated kit (the ECO's) whose standard-cell views replace the platform's.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  set cell_lib_dir $::env(HANDOFF_KIT)/lib
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc read_corner {corner} {
  global corner_names sram_corners cell_lib_dir sram_dir srams
  read_liberty $cell_lib_dir/sg13g2_stdcell_[dict get $corner_names $corner].lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
  }
}

read_db $results/6_final.odb

# ABSTRACT
# Occupied layers are bloated, so the chip router treats Metal1 to Metal5 over the
# block as full. Signals route over the block only on TopMetal2.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# PARASITICS
# One extraction with sign-off's rules and cut resistances. The corners differ only
# in their capacitance unit (1.12 slow, 0.88 fast), as in sign-off's own files.
if {$view eq "spef"} {
  set rules $::env(HANDOFF_RULES)
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/$design.raw.spef
  exit
}

# TIMING VIEWS
# One corner and one mode a session. With several corners loaded, the fast view
# takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
read_corner $corner
read_spef $out/spef/${design}_[dict get $corner_names $corner].spef

set ::env(HREG_MODE) $mode
set ::clock_tree_built 1

# The Liberty model is written without the ports' driving cell and load, because
# write_timing_model adds the clock port's driver delay to every arc and the SDC
# load to every output arc, below the chip's own load.
if {$view eq "liberty"} {
  proc set_driving_cell {args} {}
  proc set_load {args} {}
}
source constraints/huallaga_reg.sdc
set_propagated_clock [all_clocks]

if {$view eq "sdc"} {
  write_sdc -no_timestamp $out/sdc/$design.$mode.sdc
  exit
}

write_timing_model -library_name ${design}_[dict get $corner_names $corner] \
  -cell_name $design $out/lib/${design}_[dict get $corner_names $corner].lib
