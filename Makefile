# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= main
SIGNOFF ?= signoff
# SIGNOFF_FLAGS=--record makes make signoff's runs write runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars; the command takes one or the
# other in a run.
SIGNOFF_FLAGS ?=

FLOW_WORK := build/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/huallaga_reg/$(VARIANT)
OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/huallaga_reg/$(VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/huallaga_reg/$(VARIANT)
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/huallaga_reg/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

# VARIANT=dev runs the flow on trial RTL of one's own under build/flow/dev/rtl,
# with the committed SRAM wrappers, to try flow changes on a smaller netlist.
ifeq ($(VARIANT),dev)
ORFS += VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(FLOW_WORK)/dev/rtl/*.sv)) $(wildcard $(CURDIR)/rtl/hreg_sram_*.sv)"
endif

SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEF := $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

CHECK_FLOORPLAN_ARGS = --config flow/config.mk --plan $(OBJECTS)/floorplan.json \
  --global-placed $(REPORTS)/placed_design_3_3_place_gp.json --placed $(REPORTS)/placed_design_3_5_place_dp.json

.PHONY: synth floorplan-plan floorplan place place-report place-image layout-image unit-image pin-table
.PHONY: cts grt route gds signoff
.PHONY: feed-points scan-sim reset-sim figures antenna test-antenna-check check-bad-inputs
.PHONY: ci ci-flow flow-checks early check-floorplan test-check-floorplan clean-flow
.PHONY: test model-test cases-check band-scenes knot-scenes edge-scenes unit-regs bench
.PHONY: kit test-banned-cells eco

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan-plan: synth
	python3 flow/floorplan.py --settings flow/floorplan.toml --netlist $(RESULTS)/1_2_yosys.v \
	  --lef $(CELL_LEF) $(SRAM_LEF) --out $(OBJECTS)

# A new plan (a new synthesized area or new settings) redoes the floorplan and all after it.
floorplan: floorplan-plan
	if [ $(OBJECTS)/floorplan.tcl -nt $(RESULTS)/2_1_floorplan.odb ]; then $(ORFS) clean_floorplan clean_place; fi
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory $(REPORTS)/3_place.report

place-report: $(REPORTS)/3_place.report

$(REPORTS)/3_place.report: $(RESULTS)/3_place.odb
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  HREG_MODE=func REPORT_ODB=$(RESULTS)/$$stage.odb REPORT_STAGE=$$stage REPORT_DIR=$(REPORTS) \
	  HREG_FLOORPLAN=$(OBJECTS)/floorplan.tcl FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads $(NUM_CORES) -log $(LOGS)/$$stage.report.log scripts/flow_report.tcl || exit 1; \
	done
	grep -h 'FLW-0931' $(LOGS)/3_*.report.log > $@

place-image:
	klayout -zz -r scripts/placement_image.py -rd def=$(REPORTS)/3_5_place_dp.def \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CELL_LEF) $(SRAM_LEF)" \
	  -rd out=$(REPORTS)/3_5_place_dp.png

layout-image:
	klayout -zz -r scripts/layout_image.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=$(REPORTS)/6_final.png

# Cells coloured by their unit, with the macros named, from any placed database;
# UNIT_RUN names the run in the legend.
UNIT_ODB ?= $(RESULTS)/4_cts.odb
UNIT_IMAGE ?= $(REPORTS)/4_cts_units.png
unit-image:
	UNIT_ODB=$(UNIT_ODB) UNIT_RECTANGLES=$(basename $(UNIT_IMAGE)).txt \
	  openroad -exit -no_splash -threads 2 scripts/placement_units.tcl
	klayout -zz -r scripts/unit_image.py -rd rectangles=$(basename $(UNIT_IMAGE)).txt -rd out=$(UNIT_IMAGE) \
	  -rd run="$(UNIT_RUN)"

# The pin table of doc/integration.rst, whose title names the run, for example
# make pin-table PIN_RUN="the clean build of 219df69 of 2026-12-25".
PIN_ODB ?= $(RESULTS)/6_final.odb
PIN_TABLE ?= $(REPORTS)/pin_table.rst
pin-table:
	PIN_ODB=$(PIN_ODB) PIN_RUN="$(PIN_RUN)" PIN_TABLE=$(PIN_TABLE) \
	  openroad -exit -no_splash -threads 2 scripts/pin_table.tcl

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt
	if [ -f $(REPORTS)/congestion.rpt ]; then \
	  python3 scripts/congestion_regions.py --plan $(OBJECTS)/floorplan.json --report $(REPORTS)/congestion.rpt \
	    > $(REPORTS)/congestion_regions.txt; \
	else \
	  echo "no congestion report: global route writes one only where overflow is left" > $(REPORTS)/congestion_regions.txt; \
	fi

route: grt
	$(ORFS) route

gds: route
	$(ORFS) finish

# SIGN-OFF
# The whole run, then the project's own checks of what the command does not
# judge. Every result is printed, and the target fails if any of them failed.
feed-points: gds
	FEED_ODB=$(RESULTS)/6_final.odb openroad -exit -no_splash scripts/feed_points.tcl

scan-sim:
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --work build/checks/$(VARIANT)/scan_shift

reset-sim:
	python3 scripts/reset_xcheck.py --netlist $(RESULTS)/6_final.v --work build/checks/$(VARIANT)/reset_xcheck

figures:
	python3 scripts/figures.py --odb $(RESULTS)/6_final.odb --floorplan $(OBJECTS)/floorplan.json \
	  --out $(REPORTS) --threads $(NUM_CORES)

# ANTENNAS
# The kit's antenna rules read strictly on the final GDS, with the gates and
# metal inside the SRAMs (scripts/antenna_check.py): a diode or driver protects a
# gate only from the metal that joins it. Sign-off's DRC runs the kit's own
# deck, which takes a gate as protected once anything joins it on any metal.
# About half an hour on one level.
ANTENNA_THREADS ?= 4
antenna:
	python3 scripts/antenna_check.py --gds $(RESULTS)/6_final.gds --top huallaga_reg --odb $(RESULTS)/6_final.odb \
	  --work build/checks/$(VARIANT)/antenna --threads $(ANTENNA_THREADS)

# The antenna check must reject a gate under 150 um2 of Metal1 with no diode,
# and pass the same gate with a diode joined on Metal1.
test-antenna-check:
	python3 scripts/antenna_check.py --sample build/checks/antenna-sample
	! python3 scripts/antenna_check.py --gds build/checks/antenna-sample/bad.gds --top antenna_sample \
	  --work build/checks/antenna-sample/bad > build/checks/antenna-sample/bad.log
	grep 'antenna: gate (0.500, 1.000): 371.2 against 200, above it from Metal1 (over)' build/checks/antenna-sample/bad.log
	python3 scripts/antenna_check.py --gds build/checks/antenna-sample/good.gds --top antenna_sample \
	  --work build/checks/antenna-sample/good

# CLOCK BREAKDOWN
# CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST name the extracted parasitics of each
# corner. Without them the arrivals are timed on the placement estimate.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_PLAN ?= $(OBJECTS)/floorplan.json
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_OUT ?= build/clock/$(VARIANT)
CLOCK_PICTURE ?= $(CLOCK_OUT)/clock_tree.png
CLOCK_TITLE ?= $(CLOCK_ODB)
CLOCK_SESSION = openroad -exit -no_splash -threads $(NUM_CORES)

.PHONY: clock-breakdown clock-wires clock-picture

$(CLOCK_OUT)/wires.json: $(CLOCK_ODB)
	mkdir -p $(CLOCK_OUT)
	WIRES_ODB=$(CLOCK_ODB) WIRES_JSON=$@ WIRES_ESTIMATE_SPEF=$(CLOCK_OUT)/estimate.spef \
	  $(CLOCK_SESSION) -log $(CLOCK_OUT)/wires.log scripts/clock_wires.tcl

clock-breakdown: $(CLOCK_OUT)/wires.json
	ARRIVALS_CORNER=slow ARRIVALS_ODB=$(CLOCK_ODB) ARRIVALS_SPEF=$(CLOCK_SPEF_SLOW) \
	  ARRIVALS_CSV=$(CLOCK_OUT)/arrivals_slow.csv ARRIVALS_TREE=$(CLOCK_OUT)/tree_slow.csv \
	  $(CLOCK_SESSION) -log $(CLOCK_OUT)/arrivals_slow.log scripts/clock_arrivals.tcl
	ARRIVALS_CORNER=fast ARRIVALS_ODB=$(CLOCK_ODB) ARRIVALS_SPEF=$(CLOCK_SPEF_FAST) \
	  ARRIVALS_CSV=$(CLOCK_OUT)/arrivals_fast.csv ARRIVALS_TREE=$(CLOCK_OUT)/tree_fast.csv \
	  $(CLOCK_SESSION) -log $(CLOCK_OUT)/arrivals_fast.log scripts/clock_arrivals.tcl
	python3 scripts/clock_breakdown.py $(CLOCK_OUT)/arrivals_slow.csv --fast $(CLOCK_OUT)/arrivals_fast.csv \
	  --tree $(CLOCK_OUT)/tree_slow.csv --fast-tree $(CLOCK_OUT)/tree_fast.csv \
	  --floorplan $(CLOCK_PLAN) --wires $(CLOCK_OUT)/wires.json > $(CLOCK_OUT)/clock_breakdown.txt
	cat $(CLOCK_OUT)/clock_breakdown.txt

# A routed database only
clock-wires: $(CLOCK_OUT)/wires.json
	python3 scripts/clock_wires.py --wires $(CLOCK_OUT)/wires.json --estimate $(CLOCK_OUT)/estimate.spef \
	  $(if $(CLOCK_SPEF_SLOW),--extracted $(CLOCK_SPEF_SLOW)) > $(CLOCK_OUT)/clock_wires.txt
	cat $(CLOCK_OUT)/clock_wires.txt

clock-picture: $(CLOCK_OUT)/wires.json
	python3 scripts/clock_picture.py --wires $(CLOCK_OUT)/wires.json --out $(CLOCK_PICTURE) --title "$(CLOCK_TITLE)"

# Each of the project's checks must reject a broken copy of its input.
# KIT UPDATE
# The updated kit for the ECO, written from the installed one under build/kit.
KIT := build/kit

# A file target, so that the ECO level and the check of banned cells, which run
# side by side in make signoff, share one copy that is written once.
kit: $(KIT)/manifest.json

$(KIT)/manifest.json: eco/kit_update.py flow/layer_rc.tcl
	python3 eco/kit_update.py --layer-rc flow/layer_rc.tcl --out $(KIT)

# KIT-UPDATE ECO
# The routed database of the main variant, closed on the updated kit in the
# variant eco, then filled and streamed by the flow's finish steps.
ECO_VARIANT ?= eco
ECO_START ?= $(RESULTS)/6_final.odb
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/huallaga_reg/$(ECO_VARIANT)
ECO_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/huallaga_reg/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/huallaga_reg/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/huallaga_reg/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)

eco: kit
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp -r $(dir $(ECO_START))/../../../../objects/ihp-sg13g2/huallaga_reg/$(notdir $(patsubst %/,%,$(dir $(ECO_START))))/. $(ECO_OBJECTS)/
	ECO_START=$(ECO_START) ECO_KIT=$(KIT) ECO_OUT=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  HREG_SDC=constraints/huallaga_reg.sdc FASTROUTE_TCL=flow/fastroute.tcl \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DONT_USE_CELLS="$$($(ORFS_ECO) -s print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	  FILL_CELLS="$$($(ORFS_ECO) -s print-FILL_CELLS | sed 's/^FILL_CELLS: //')" \
	  openroad -exit -no_splash -threads $(NUM_CORES) -log $(ECO_LOGS)/5_eco.log eco/eco.tcl
	$(ORFS_ECO) do-finish do-gds
	python3 eco/banned_cells.py $(ECO_RESULTS)/6_final.odb --banned $(KIT)/banned_cells.txt

test-banned-cells: kit
	eco/banned_cells_bad.sh $(RESULTS)/6_final.v $(KIT)

check-bad-inputs: test-banned-cells test-antenna-check
	scripts/scan_shift_bad.sh $(RESULTS)/6_final.v
	scripts/reset_xcheck_bad.sh $(RESULTS)/6_final.v
	mkdir -p build/figures-bad
	python3 -c "import json, sys; plan = json.load(open(sys.argv[1])); del plan['band']; \
	  json.dump(plan, open('build/figures-bad/floorplan.json', 'w'))" $(OBJECTS)/floorplan.json
	! python3 scripts/figures.py --odb $(RESULTS)/6_final.odb --floorplan build/figures-bad/floorplan.json \
	  --out build/figures-bad > build/figures-bad/figures.log 2>&1
	grep 'has no band region' build/figures-bad/figures.log

# The ECO level is built in the background (make eco on the main level's final
# database, its log printed at the end) while the main level is signed off and
# checked. The two sign-off runs go one after the other with every thread: side
# by side, with both DRC runs at once, they outgrew 48 GB and the kernel ended
# one of them.
SIGNOFF_JOBS ?= $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

signoff: feed-points
	mkdir -p build/logs
	$(MAKE) --no-print-directory eco NUM_CORES=$(SIGNOFF_JOBS) > build/logs/eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory antenna > build/logs/antenna.log 2>&1 & antenna=$$!; \
	status=0; \
	$(SIGNOFF) run signoff/huallaga_reg.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-sim reset-sim figures check-bad-inputs; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	wait $$eco || { echo "eco: FAIL"; status=1; }; \
	echo "ECO level (build/logs/eco.log):"; cat build/logs/eco.log; \
	$(MAKE) --no-print-directory antenna VARIANT=$(ECO_VARIANT) > build/logs/antenna_eco.log 2>&1 & antenna_eco=$$!; \
	$(SIGNOFF) run signoff/huallaga_reg_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-sim reset-sim figures; do \
	  $(MAKE) --no-print-directory $$check VARIANT=$(ECO_VARIANT) || { echo "$$check (eco): FAIL"; status=1; }; \
	done; \
	wait $$antenna || { echo "antenna: FAIL"; status=1; }; \
	echo "Antennas, main level (build/logs/antenna.log):"; cat build/logs/antenna.log; \
	wait $$antenna_eco || { echo "antenna (eco): FAIL"; status=1; }; \
	echo "Antennas, ECO level (build/logs/antenna_eco.log):"; cat build/logs/antenna_eco.log; \
	exit $$status

# VERIFICATION
model-test:
	python3 -m pytest -q model/test_model.py

# The committed cases must be what the generator writes.
cases-check:
	mkdir -p build
	python3 model/generate_cases.py > build/cases.log
	git diff --exit-code --stat -- tests/cases

bench:
	$(SIGNOFF) run signoff/huallaga_reg.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/bench

# The register block's unit bench times register writes to exact core cycles,
# which the top-level bench can't.
unit-regs:
	mkdir -p build
	sh tb/unit/run_hreg_regs.sh > build/unit-regs.log 2>&1 || { tail -20 build/unit-regs.log; exit 1; }
	tail -2 build/unit-regs.log

# Random static scenes with a band of vertical lines at W = 7 and 13; fails
# when any scene loses the field (model/band_scenes.py).
band-scenes:
	mkdir -p build
	python3 model/band_scenes.py --width 7 --scenes 150 --jobs $(NUM_CORES) > build/band-scenes.log
	python3 model/band_scenes.py --width 13 --scenes 150 --jobs $(NUM_CORES) >> build/band-scenes.log
	cat build/band-scenes.log

# Random scenes on value noise, whose vertical gradient vanishes every fifth
# row, at W = 7 and 13: 150 static scenes at contrast 30 to 100 and 0.3 to 0.5
# row, and 50 drifting half a row per row; fails when any segment is not
# resident in any row or the field is lost (model/knot_scenes.py).
knot-scenes:
	mkdir -p build
	python3 model/knot_scenes.py --width 7 --scenes 150 --drift-scenes 50 --jobs $(NUM_CORES) > build/knot-scenes.log
	python3 model/knot_scenes.py --width 13 --scenes 150 --drift-scenes 50 --jobs $(NUM_CORES) >> build/knot-scenes.log
	cat build/knot-scenes.log

# The same scenes with the texture continued past the reference's edges, as a
# printed web continues: every segment but the edge segment must stay resident
# and on its track.
edge-scenes:
	mkdir -p build
	python3 model/knot_scenes.py --continued --width 7 --scenes 150 --drift-scenes 50 --jobs $(NUM_CORES) > build/edge-scenes.log
	python3 model/knot_scenes.py --continued --width 13 --scenes 150 --drift-scenes 50 --jobs $(NUM_CORES) >> build/edge-scenes.log
	cat build/edge-scenes.log

test: model-test cases-check band-scenes knot-scenes edge-scenes unit-regs test-antenna-check bench

# CI
ci: test ci-flow

# CI FLOW
# Through global and detailed placement, then the flow's own checks, the floorplan
# targets and the early sign-off run on the placed database.
ci-flow: place flow-checks check-floorplan test-check-floorplan early

# The three modes are checked side by side, each in a session of its own.
flow-checks:
	pids=""; for mode in flow func shift; do \
	  rm -f $(LOGS)/3_checks_$$mode.log; \
	  HREG_MODE=$$mode CHECK_ODB=$(RESULTS)/3_place.odb CHECK_DIR=$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 2 -log $(LOGS)/3_checks_$$mode.log scripts/flow_checks.tcl > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in flow func shift; do \
	  grep -E '^(FAIL|flow checks)' $(LOGS)/3_checks_$$mode.log; \
	  grep -q "flow checks: passed in mode $$mode" $(LOGS)/3_checks_$$mode.log || status=1; \
	  if grep -E '\[WARNING STA-' $(LOGS)/3_checks_$$mode.log; then echo "SDC warnings in mode $$mode"; status=1; fi; \
	done; \
	exit $$status

early:
	$(SIGNOFF) run signoff/huallaga_reg.toml --early $(RESULTS)/3_place.odb

check-floorplan:
	python3 scripts/check_floorplan.py --settings flow/floorplan.toml $(CHECK_FLOORPLAN_ARGS)

# The checker must reject a copy of the settings in which bank 4 faces the wrong way.
test-check-floorplan:
	mkdir -p $(OBJECTS)/bad
	python3 -c "import re, sys; text = open('flow/floorplan.toml').read(); \
	  sys.stdout.write(re.sub(r'(role = \"bank4\"(?:\n.*?){4}\norientation = )\"MX\"', r'\1\"R180\"', text))" \
	  > $(OBJECTS)/bad/floorplan.toml
	grep -q 'R180' $(OBJECTS)/bad/floorplan.toml
	! python3 scripts/check_floorplan.py --settings $(OBJECTS)/bad/floorplan.toml $(CHECK_FLOORPLAN_ARGS) > $(OBJECTS)/bad/check.log
	grep 'bank4 has orientation R180' $(OBJECTS)/bad/check.log

# Any other stage or target of the flow, for example make orfs-3_3_place_gp
orfs-%:
	$(ORFS) $*

clean-flow:
	rm -rf $(RESULTS) $(OBJECTS) $(REPORTS) $(LOGS)

# HAND-OFF VIEWS
# make handoff builds the views of one level into build/handoff/LEVEL, from that
# level's final database and, where present, its sign-off parasitics.
LEVEL ?= huallaga_reg
HANDOFF_VARIANT = $(if $(filter huallaga_reg_eco,$(LEVEL)),eco,main)
HANDOFF_KIT = $(if $(filter huallaga_reg_eco,$(LEVEL)),$(KIT))
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/huallaga_reg/$(HANDOFF_VARIANT)
HANDOFF_SIGNOFF = build/signoff/$(LEVEL)
HANDOFF_OUT = build/handoff/$(LEVEL)
HANDOFF_CHECK = CHECK_RESULTS=$(HANDOFF_RESULTS) CHECK_KIT=$(HANDOFF_KIT) openroad -exit -no_splash -threads 2

.PHONY: handoff handoff-check model-arcs

handoff:
	scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_SIGNOFF) $(HANDOFF_OUT) $(HANDOFF_KIT)
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory model-arcs

# The worst arcs of the three models, as doc/integration.rst tabulates them, at
# the 23.4 fF output load of the models' index. A load beyond the index must
# be refused.
model-arcs:
	python3 scripts/model_arcs.py --views $(HANDOFF_OUT) > $(HANDOFF_OUT)/model_arcs.rst
	cat $(HANDOFF_OUT)/model_arcs.rst
	mkdir -p $(HANDOFF_OUT)/bad
	! python3 scripts/model_arcs.py --views $(HANDOFF_OUT) --load 1.0 > /dev/null 2> $(HANDOFF_OUT)/bad/model_arcs.log
	grep 'the load 1 pF lies outside the index' $(HANDOFF_OUT)/bad/model_arcs.log

# The layout check must reject an abstract that lost a pin.
handoff-check:
	CHECK_STEP=layout CHECK_VIEWS=$(HANDOFF_OUT) $(HANDOFF_CHECK) scripts/handoff_check.tcl
	CHECK_STEP=flat CHECK_VIEWS=$(HANDOFF_OUT) $(HANDOFF_CHECK) scripts/handoff_check.tcl
	CHECK_STEP=model CHECK_VIEWS=$(HANDOFF_OUT) $(HANDOFF_CHECK) scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_OUT)/bad
	sed '/^  PIN cam_valid$$/,/^  END cam_valid$$/d' $(HANDOFF_OUT)/huallaga_reg.lef > $(HANDOFF_OUT)/bad/huallaga_reg.lef
	ln -sf ../huallaga_reg.gds $(HANDOFF_OUT)/bad/huallaga_reg.gds
	! CHECK_STEP=layout CHECK_VIEWS=$(HANDOFF_OUT)/bad $(HANDOFF_CHECK) scripts/handoff_check.tcl > $(HANDOFF_OUT)/bad/check.log 2>&1
	grep 'FAIL lef pins differ from the ports: missing {cam_valid}' $(HANDOFF_OUT)/bad/check.log
