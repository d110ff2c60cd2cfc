HREG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = huallaga_reg
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(addprefix $(HREG_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(HREG_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(HREG_ROOT)/constraints/huallaga_reg.sdc
export HREG_MODE = flow

# LIBRARIES
export LAYER_PARASITICS_FILE = $(HREG_ROOT)/flow/layer_rc.tcl
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS = 1
# The window store is a 5.8 kbit register array by design, above the flow's memory guard.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(HREG_ROOT)/flow/synth_memories.tcl

# The kit update bans the delay gates, so hold repair builds its delay from buffers.
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# FLOORPLAN
# The core outline comes from flow/floorplan.py, which sizes it from the synthesized area.
HREG_OBJECTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
export HREG_FLOORPLAN = $(HREG_OBJECTS)/floorplan.tcl
-include $(HREG_OBJECTS)/floorplan.mk
export POST_FLOORPLAN_TCL = $(HREG_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HREG_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(HREG_ROOT)/flow/rows.tcl
export PDN_TCL = $(HREG_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(HREG_ROOT)/flow/pin_constraints.tcl
export PLACE_PINS_ARGS = -min_distance 2
export PLACE_DENSITY = 0.58
# Timing-driven placement sizes cells only virtually, so that utilization at global
# placement is that of the scan netlist as synthesized.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(HREG_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HREG_ROOT)/flow/release_blockages.tcl
# The scan-enable and reset nets are built as trees before placement's repair.
export PRE_RESIZE_TCL = $(HREG_ROOT)/flow/place_trees.tcl
export POST_DETAIL_PLACE_TCL = $(HREG_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# flow/clock_taps.tcl builds every clk net below the region taps in levels of
# its own, and flow/clock_trunk.tcl builds the trunk above them after the tree
# step, which builds reg_clk alone. The kit's fanout limit of 8 binds the
# reg_clk tree, leaves included.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 200 -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export PRE_CTS_TCL = $(HREG_ROOT)/flow/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HREG_ROOT)/flow/cts_repair.tcl
export HREG_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MAKE_TRACKS = $(HREG_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(HREG_ROOT)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HREG_ROOT)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(HREG_ROOT)/flow/clock_report.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Setup and hold are repaired once more on the routed database with the
# sign-off extraction, and the changes are routed incrementally.
export POST_DETAIL_ROUTE_TCL = $(HREG_ROOT)/flow/route_eco.tcl

# ELECTRICAL
# flow/layer_rc.tcl is fitted to the sign-off extraction. About 95% of signal nets
# over 100 um read no more than 18% under their extracted load, so repair keeps
# 20% off the cap and slew limits.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
