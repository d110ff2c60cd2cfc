# ROUTED ECO STAGE
# After detailed routing, on parasitics extracted as sign-off extracts them: clock
# pin buffers, then a round of sizing and hold repair, then buffers beside drivers
# that cannot be sized and a second round. The procedures are in
# flow/eco_common.tcl and flow/eco_sizing.tcl.
#
# The flow sources this file inside a procedure, so the names that the procedures
# share are global.
global eco eco_hold_margin
set flow_dir [file dirname $::env(POST_DETAIL_ROUTE_TCL)]
source $flow_dir/eco_common.tcl
source $flow_dir/eco_sizing.tcl
source $flow_dir/clock_pin_buffers.tcl

# SETTINGS
# Hold is repaired with margin over every loaded corner, because the typical corner
# is timed only at sign-off and lies between the slow and fast ones.
set eco_hold_margin 0.05
set eco [dict create \
  block [ord::get_db_block] \
  rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} \
  scales {slow 1.12 typ 1.00 fast 0.88} \
  corners $::env(CORNERS) \
  base $::env(RESULTS_DIR)/5_2_route_eco \
  logs $::env(LOG_DIR) \
  reports $::env(REPORTS_DIR)/5_2_route_eco \
  route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 \
    -droute_end_iter 64 -drc_report_iter_step 5]]

# The stage's first part, from the detailed router's database
proc route_eco_first {} {
  eco_extract before
  eco_read_constraints
  eco_report before

  # CLOCK PIN BUFFERS
  # Register clock pins over the slew limit get a buffer each
  # (flow/clock_pin_buffers.tcl), routed and extracted before the repair, so that
  # the repair times the new clock arrivals on real wires. The constraints are
  # read again so that the timer takes the new clock pins into the clock network.
  set clock_pins [hreg_clock_pins_over 0.14]
  if {[llength $clock_pins]} {
    eco_edit [list hreg_clock_pin_buffers $clock_pins]
    eco_read_constraints
    eco_extract clock
    eco_report clock
  }

  eco_edit [list eco_repair $::env(DONT_USE_CELLS) $::eco_hold_margin 0]
  eco_extract after
  eco_report after
}

# The stage's second part: drivers that cannot be sized up and are near or over a
# limit get a buffer beside them. SRAM outputs are taken from 85% of their load
# limit at the slow corner, since the repair's sizing adds input load on their
# nets and the kit update raises wire capacitance by 8%. The buffers are routed
# and extracted, and a second repair round follows.
proc route_eco_second {} {
  set drivers [lsort -unique [concat \
    [eco_macro_outputs_near_limit slow slow_1p08V_125C 0.85] \
    [eco_unsizeable_violators $::env(DONT_USE_CELLS)]]]
  if {[llength $drivers]} {
    eco_edit [list eco_buffer_drivers $drivers sg13g2_buf_4]
    eco_extract outputs
    eco_report outputs
  } elseif {[eco_clean]} {
    return
  }
  eco_edit [list eco_repair $::env(DONT_USE_CELLS) $::eco_hold_margin 1]
  eco_extract final
  eco_report final
}

# HREG_ROUTE_ECO_FROM=second runs only the second part, on the stage's result of
# a run whose second part has changed since.
# The detailed router's database is kept, from which a change to this stage can
# be tried without routing again.
set first [expr {![info exists ::env(HREG_ROUTE_ECO_FROM)] || $::env(HREG_ROUTE_ECO_FROM) ne "second"}]
if {$first} {
  write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
}
set fillers [eco_remove_fillers]
if {$first} {
  route_eco_first
}
route_eco_second
if {$fillers} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
