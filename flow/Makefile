# Implementation flow of ditso_rgbir, run from the repository root

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
B := $(BUILD_DIR)
STAGE := $(PYTHON) flow/stage.py
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -exit
OPENROAD_LIVE := stdbuf -oL -eL $(OPENROAD)

# RTL from the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES RTL_INCLUDES

# Settings that each stage depends on
SYNTH_SETTINGS := DESIGN REG_H RTL_FILES RTL_INCLUDES CELL_LIB SRAM_LIB SYNTH_PERIOD_PS SYNTH_DONT_USE \
  ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO
SCAN_SETTINGS := TECH_LEF CELL_LEF SRAM_LEF CELL_LIB SRAM_LIB SCAN_REMOVE_BUFFERS SCAN_CHAINS
FLOORPLAN_SETTINGS := SITE TRACKS NOTCH_OBSTRUCTION_LAYERS
MACRO_SETTINGS := SRAM_MASTER SRAM_CHANNEL SRAM_BACK_GAP SRAM_HALO
PIN_SETTINGS := SRAM_MASTER PIN_LAYER_H PIN_LAYER_V PIN_PITCH_TRACKS PIN_LENGTH
GRID_SETTINGS := SRAM_MASTER SRAM_HALO RAIL_WIDTH STRAP_WIDTH STRAP_PITCH STRAP_OFFSET SRAM_STRAP_WIDTH \
  SRAM_STRAP_SPACING SRAM_STRAP_PITCH SRAM_STRAP_OFFSET
SLICE_SETTINGS := SRAM_MASTER SRAM_HALO CAPTURE_MASTER
FENCE_SETTINGS := SRAM_MASTER SRAM_HALO SPINE_FENCE_MARGIN SPINE_FENCE_LIFT FENCE_MAX_FILL
SPARE_SETTINGS := SPARE_PITCH SPARE_MAX_DISTANCE SPARE_GROUP SPARE_TIE SPARE_CHANNEL_X SRAM_MASTER SRAM_HALO
STITCH_SETTINGS := SCAN_CHAIN_CLOCKS SCAN_BAND
TIMING_SETTINGS := THREADS WIRE_RC_SIGNAL WIRE_RC_CLOCK SIGNAL_LAYERS SDC_MODE REPAIR_DONT_USE
GPL_SETTINGS := $(TIMING_SETTINGS) FENCE_FILE PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SCAN_STITCH_TCL
RESIZE_SETTINGS := $(TIMING_SETTINGS) SLEW_MARGIN CAP_MARGIN REPAIR_MAX_TRANSITION MAX_WIRE_LENGTH PORT_BUFFER MODE_PORTS SRAM_MASTER \
  SRAM_HALO CHANNEL_BUFFER SPINE_OFFSET TIE_ROWS REPAIR_TIMING SETUP_MARGIN REPAIR_TNS PORT_PULL_LEFT PORT_PULL_BOTTOM PORT_PULL_ROWS PORT_PULL_SKIP_ROWS
DPL_SETTINGS := $(TIMING_SETTINGS) DPL_MAX_DISPLACEMENT
RESET_SETTINGS := $(DPL_SETTINGS) RESET_TREE_FANOUT RESET_ROOT_BUFFER RESET_TRUNK_BUFFERS RESET_LEAF_BUFFER \
  RESET_SIZE_LADDER RESET_SLEW_TARGET
REPORT_SETTINGS := $(TIMING_SETTINGS) REPORT_PATHS
CORNER_SETTINGS := $(TIMING_SETTINGS) CELL_LIB SRAM_LIB CELL_LIB_FAST SRAM_LIB_FAST
CTS_SETTINGS := $(CORNER_SETTINGS) SRAM_MASTER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_BUF_DISTANCE SRAM_CLOCK_ADVANCE SRAM_CLOCK_BUFFER SRAM_TAP_DELAY SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH \
  CTS_SETUP_MARGIN REPAIR_TNS HOLD_MARGIN DPL_MAX_DISPLACEMENT MODE_PORTS REPAIR_MAX_TRANSITION
GRT_SETTINGS := $(CORNER_SETTINGS) GRT_ADJUSTMENTS GRT_ITERATIONS GRT_CRITICAL_NETS GRT_ALLOW_CONGESTION \
  GRT_REPAIR GRT_SETUP_MARGIN MODE_PORTS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH HOLD_MARGIN REPAIR_TNS DPL_MAX_DISPLACEMENT \
  ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN SRAM_MASTER SRAM_EDGE_STRIP SRAM_EDGE_MARGIN SRAM_HALO SRAM_DIODE_REACH
DRT_SETTINGS := $(CORNER_SETTINGS) ROUTE_THREADS DRT_END_ITERATION
ECO_SETTINGS := $(CORNER_SETTINGS) ROUTE_THREADS DRT_END_ITERATION RCX_SCALES MODE_PORTS SLEW_MARGIN \
  CAP_MARGIN MAX_WIRE_LENGTH ECO_SETUP_MARGIN ECO_HOLD_MARGIN REPAIR_TNS DPL_MAX_DISPLACEMENT ECO_ANTENNA_ROUNDS \
  ANTENNA_DIODE ANTENNA_MARGIN SRAM_MASTER ECO_DONT_USE ECO_KEPT_NETS SRAM_HALO SRAM_DIODE_REACH
FINISH_SETTINGS := $(CORNER_SETTINGS) FILL_CELLS
EXTRACT_SETTINGS := THREADS RCX_RULES RCX_SCALES
GDS_SETTINGS := DESIGN KLAYOUT_TECH KLAYOUT_MAP TECH_LEF CELL_LEF SRAM_LEF CELL_GDS SRAM_GDS
MODES := func shift
CORNERS := slow fast

.PHONY: reset-report reset-report-signoff kit-timing spare-report
.PHONY: synth scan outline floorplan macros pins grid slices fences global_place spares stitch resize place report cts \
  grt route eco eco_electrical finish gds extract final-timing clock-report region-report layout-picture check-slices check-floorplan \
  check-nwell times clean

# Synthesis
synth:
	@mkdir -p $(B)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(STAGE) synth --out $(B)/synth.v --in flow/synth.tcl $(RTL_FILES) --settings $(SYNTH_SETTINGS) -- \
	  yosys -c flow/synth.tcl
	@$(PYTHON) flow/synth_report.py $(B)/synth_stat.json $(B)/synth_report.txt

# Buffer removal, tie cells and scan flip-flops
scan: synth
	@$(STAGE) scan --out $(B)/scan.odb --in flow/scan.tcl $(B)/synth.v --settings $(SCAN_SETTINGS) -- \
	  env INPUT_NETLIST=$(B)/synth.v OUTPUT_DB=$(B)/scan.odb $(OPENROAD) flow/scan.tcl

# Outline, written once and then committed
outline: scan
	@if [ -f $(OUTLINE_FILE) ] && [ "$(REFREEZE)" != 1 ]; then \
	  echo "outline: $(OUTLINE_FILE) is frozen; run with REFREEZE=1 to size it again"; exit 1; fi
	$(OPENROAD_PYTHON) flow/outline.py $(B)/scan.odb $(OUTLINE_FILE)

# Floorplan from the frozen outline
floorplan: scan
	@$(STAGE) floorplan --out $(B)/floorplan.odb --in flow/floorplan.py $(B)/scan.odb $(OUTLINE_FILE) \
	  --settings $(FLOORPLAN_SETTINGS) -- $(OPENROAD_PYTHON) flow/floorplan.py $(B)/scan.odb $(B)/floorplan.odb

macros: floorplan
	@$(STAGE) macros --out $(B)/macros.odb --in flow/macros.py $(B)/floorplan.odb --settings $(MACRO_SETTINGS) -- \
	  $(OPENROAD_PYTHON) flow/macros.py $(B)/floorplan.odb $(B)/macros.odb

pins: macros
	@$(STAGE) pins --out $(B)/pins.odb --in flow/pins.py $(B)/macros.odb $(OUTLINE_FILE) --settings $(PIN_SETTINGS) -- \
	  $(OPENROAD_PYTHON) flow/pins.py $(B)/macros.odb $(B)/pins.odb

grid: pins
	@$(STAGE) grid --out $(B)/grid.odb --in flow/grid.tcl flow/open.tcl flow/supply_check.tcl $(B)/pins.odb --settings $(GRID_SETTINGS) -- \
	  env INPUT_DB=$(B)/pins.odb OUTPUT_DB=$(B)/grid.odb $(OPENROAD) flow/grid.tcl

slices: grid
	@$(STAGE) slices --out $(B)/slices.odb --in flow/slices.py $(B)/grid.odb --settings $(SLICE_SETTINGS) -- \
	  $(OPENROAD_PYTHON) flow/slices.py $(B)/grid.odb $(B)/slices.odb $(SLICE_FILE)

fences: slices
	@$(STAGE) fences --out $(FENCE_FILE) --in flow/fences.py $(B)/slices.odb --settings $(FENCE_SETTINGS) -- \
	  $(OPENROAD_PYTHON) flow/fences.py $(B)/slices.odb $(FENCE_FILE)

global_place: fences
	@$(STAGE) global_place --out $(B)/global_place.odb --in flow/global_place.tcl flow/open.tcl flow/timing.tcl \
	  $(SDC_FILE) $(B)/slices.odb $(FENCE_FILE) $(SCAN_STITCH_TCL) --settings $(GPL_SETTINGS) -- \
	  env INPUT_DB=$(B)/slices.odb OUTPUT_DB=$(B)/global_place.odb $(OPENROAD) flow/global_place.tcl

stitch: global_place
	@$(STAGE) stitch --out $(B)/stitched.odb --in flow/stitch.py $(B)/global_place.odb --settings $(STITCH_SETTINGS) -- \
	  $(OPENROAD_PYTHON) flow/stitch.py $(B)/global_place.odb $(B)/stitched.odb $(CHAIN_FILE)

resize: stitch
	@$(STAGE) resize --out $(B)/resized.odb --in flow/resize.tcl flow/open.tcl flow/timing.tcl flow/slices.tcl $(SDC_FILE) \
	  $(B)/stitched.odb $(SLICE_FILE) --settings $(RESIZE_SETTINGS) -- \
	  env INPUT_DB=$(B)/stitched.odb OUTPUT_DB=$(B)/resized.odb $(OPENROAD) flow/resize.tcl

# Spare cell groups on the global placement, once the ports and long wires are buffered
spares: resize
	@$(STAGE) spares --out $(B)/spares.odb --in flow/spares.py $(B)/resized.odb $(SLICE_FILE) $(FENCE_FILE) \
	  --settings $(SPARE_SETTINGS) -- \
	  $(OPENROAD_PYTHON) flow/spares.py $(B)/resized.odb $(B)/spares.odb $(SPARE_FILE)

place: spares
	@$(STAGE) detail_place --out $(B)/legal.odb --in flow/detail_place.tcl flow/open.tcl flow/fences.tcl $(B)/spares.odb \
	  --settings $(DPL_SETTINGS) -- \
	  env INPUT_DB=$(B)/spares.odb OUTPUT_DB=$(B)/legal.odb $(OPENROAD) flow/detail_place.tcl
	@$(STAGE) reset_trees --out $(B)/placed.odb --in flow/reset_trees.tcl flow/open.tcl flow/timing.tcl flow/fences.tcl \
	  $(SDC_FILE) $(B)/legal.odb --settings $(RESET_SETTINGS) -- \
	  env INPUT_DB=$(B)/legal.odb OUTPUT_DB=$(B)/placed.odb $(OPENROAD_LIVE) flow/reset_trees.tcl
	@$(MAKE) --no-print-directory -f flow/Makefile report

report:
	@$(STAGE) report --out $(B)/reports/placed_timing.txt --in flow/report.tcl flow/open.tcl flow/timing.tcl \
	  flow/supply_check.tcl $(SDC_FILE) $(B)/placed.odb --settings $(REPORT_SETTINGS) -- \
	  env INPUT_DB=$(B)/placed.odb REPORT_DIR=$(B)/reports $(OPENROAD) flow/report.tcl
	@cat $(B)/reports/placed_summary.txt

# Clock tree, SRAM clocks, repair at both corners
cts: place
	@$(STAGE) cts --out $(B)/cts.odb --in flow/cts.tcl flow/corners.tcl flow/timing.tcl flow/fences.tcl flow/slices.tcl $(SDC_FILE) $(B)/placed.odb $(SLICE_FILE) \
	  --settings $(CTS_SETTINGS) -- \
	  env INPUT_DB=$(B)/placed.odb OUTPUT_DB=$(B)/cts.odb $(OPENROAD) flow/cts.tcl

# Global routing and antenna repair
grt: cts
	@$(STAGE) global_route --out $(B)/grt.odb --in flow/global_route.tcl flow/corners.tcl flow/timing.tcl flow/fences.tcl flow/slices.tcl \
	  flow/sram_diodes.tcl $(SDC_FILE) \
	  $(B)/cts.odb $(SLICE_FILE) --settings $(GRT_SETTINGS) -- \
	  env INPUT_DB=$(B)/cts.odb OUTPUT_DB=$(B)/grt.odb $(OPENROAD_LIVE) flow/global_route.tcl

route: grt
	@$(STAGE) detail_route --out $(B)/routed.odb --in flow/detail_route.tcl flow/corners.tcl $(B)/grt.odb \
	  --settings $(DRT_SETTINGS) -- \
	  env INPUT_DB=$(B)/grt.odb OUTPUT_DB=$(B)/routed.odb $(OPENROAD_LIVE) flow/detail_route.tcl

# Repair on the extracted routed wires, and route the touched nets again
eco: route
	@$(STAGE) routed_extract --out $(B)/routed_fast.spef --in flow/extract.tcl flow/parasitics.tcl $(B)/routed.odb \
	  --settings $(EXTRACT_SETTINGS) -- env INPUT_DB=$(B)/routed.odb SPEF_PREFIX=routed $(OPENROAD) flow/extract.tcl
	@$(STAGE) eco --out $(B)/eco.odb --in flow/eco.tcl flow/reroute.tcl flow/slices.tcl flow/sram_diodes.tcl flow/corners.tcl \
	  flow/timing.tcl $(SDC_FILE) \
	  $(B)/routed.odb $(B)/routed_slow.spef $(B)/routed_fast.spef $(B)/reports/route_drc.rpt $(SLICE_FILE) \
	  --settings $(ECO_SETTINGS) -- \
	  env INPUT_DB=$(B)/routed.odb OUTPUT_DB=$(B)/eco.odb $(OPENROAD_LIVE) flow/eco.tcl

# Fill, final database and DEF
# Rounds of slew, capacitance and fanout repair, each judged on a fresh extraction, until none is left
eco_electrical: eco
	@$(STAGE) eco_electrical --out $(B)/electrical.odb --in flow/eco_rounds.py flow/eco_electrical.tcl flow/reroute.tcl \
	  flow/slices.tcl flow/sram_diodes.tcl flow/electrical_repair.tcl flow/extract.tcl flow/parasitics.tcl flow/corners.tcl flow/timing.tcl $(SDC_FILE) $(B)/eco.odb \
	  $(B)/reports/eco_drc.rpt $(SLICE_FILE) \
	  --settings $(ECO_SETTINGS) RCX_RULES ECO_ELECTRICAL_ROUNDS ECO_REPEATER TIE_ROWS -- \
	  $(PYTHON) flow/eco_rounds.py $(B)/eco.odb $(B)/electrical.odb

finish: eco_electrical
	@$(STAGE) finish --out $(B)/final.odb --in flow/finish.tcl flow/corners.tcl flow/reroute.tcl $(B)/electrical.odb \
	  --settings $(FINISH_SETTINGS) -- \
	  env INPUT_DB=$(B)/electrical.odb OUTPUT_DB=$(B)/final.odb OUTPUT_DEF=$(B)/final.def $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds --out $(B)/final.gds --in flow/gds.py $(B)/final.def --settings $(GDS_SETTINGS) -- \
	  $(GDS_PYTHON) flow/gds.py $(B)/final.def $(B)/final.gds

# Routed timing, one session for each mode and corner
extract: finish
	@$(STAGE) extract --out $(B)/final_fast.spef --in flow/extract.tcl flow/parasitics.tcl $(B)/final.odb --settings $(EXTRACT_SETTINGS) -- \
	  env INPUT_DB=$(B)/final.odb SPEF_PREFIX=final $(OPENROAD) flow/extract.tcl

final-timing: extract
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(STAGE) final_timing_$${mode}_$${corner} --out $(B)/reports/final_$${mode}_$${corner}.txt \
	    --in flow/final_timing.tcl flow/timing.tcl $(SDC_FILE) $(B)/final.odb $(B)/final_$${corner}.spef \
	    --settings $(TIMING_SETTINGS) CELL_LIB SRAM_LIB CELL_LIB_FAST SRAM_LIB_FAST -- \
	    env INPUT_DB=$(B)/final.odb SDC_MODE=$$mode CORNER=$$corner $(OPENROAD) flow/final_timing.tcl || exit 1; \
	done; done
	@grep -h "^func\|^shift" $(B)/reports/final_*_*.txt

# Hand-off views for chip integration, one session for each timing corner
VIEWS_SETTINGS := THREADS DESIGN SDC_FILE CELL_LIB SRAM_LIB CELL_LIB_TYP SRAM_LIB_TYP CELL_LIB_FAST SRAM_LIB_FAST \
  VIEWS_DIR VIEWS_LEF_BLOAT VIEWS_OBS_LAYERS VIEWS_SUPPLY_LAYER MODEL_CLOCK_SLEWS MODEL_DATA_SLEWS MODEL_LOADS
.PHONY: views
views: gds extract
	@$(STAGE) views --out $(VIEWS_DIR)/manifest.txt --in flow/views.py flow/views.tcl flow/characterize.tcl \
	  flow/timing_model.py flow/timing.tcl $(SDC_FILE) \
	  $(B)/final.odb $(B)/final.gds $(B)/final_slow.spef $(B)/final_fast.spef --settings $(VIEWS_SETTINGS) -- \
	  env INPUT_DB=$(B)/final.odb INPUT_GDS=$(B)/final.gds $(PYTHON) flow/views.py

# Reports on the built databases
clock-report:
	@mkdir -p $(B)/reports
	env INPUT_DB=$(B)/cts.odb REPORT=$(B)/reports/clock_cts.txt $(OPENROAD) scripts/clock_report.tcl
	env INPUT_DB=$(B)/final.odb CLOCK_SPEF=1 REPORT=$(B)/reports/clock_routed.txt $(OPENROAD) scripts/clock_report.tcl
	@cat $(B)/reports/clock_cts.txt $(B)/reports/clock_routed.txt
	@$(MAKE) --no-print-directory -f flow/Makefile reset-report

# Reset trees on the flow's extraction at both corners, and on sign-off's parasitics and Liberty once it has run
RESET_TARGETS := RESET_MAX_SLEW=0.40 RESET_MIN_RECOVERY=1.0 RESET_MIN_REMOVAL=0.05
RESET_DB ?= $(B)/final.odb
reset-report:
	@mkdir -p $(B)/reports
	env INPUT_DB=$(RESET_DB) CORNER=slow RESET_CELL_LIB=$(CELL_LIB) RESET_SRAM_LIB=$(SRAM_LIB) \
	  RESET_SPEF=$(B)/final_slow.spef REPORT=$(B)/reports/reset_slow.txt $(RESET_TARGETS) $(OPENROAD) scripts/reset_report.tcl
	env INPUT_DB=$(RESET_DB) CORNER=fast RESET_CELL_LIB=$(CELL_LIB_FAST) RESET_SRAM_LIB=$(SRAM_LIB_FAST) \
	  RESET_SPEF=$(B)/final_fast.spef REPORT=$(B)/reports/reset_fast.txt $(RESET_TARGETS) $(OPENROAD) scripts/reset_report.tcl
	@cat $(B)/reports/reset_slow.txt $(B)/reports/reset_fast.txt

SIGNOFF_DIR ?= build/signoff/$(DESIGN)
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
reset-report-signoff:
	@mkdir -p $(B)/reports
	env INPUT_DB=$(RESET_DB) CORNER=slow RESET_CELL_LIB=$(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  RESET_SRAM_LIB=$(PLATFORM_LIB)/$(SRAM_MASTER)_slow_1p08V_125C.lib \
	  RESET_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef REPORT=$(B)/reports/reset_signoff_slow.txt \
	  $(RESET_TARGETS) $(OPENROAD) scripts/reset_report.tcl
	env INPUT_DB=$(RESET_DB) CORNER=fast RESET_CELL_LIB=$(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	  RESET_SRAM_LIB=$(PLATFORM_LIB)/$(SRAM_MASTER)_fast_1p32V_m55C.lib \
	  RESET_SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef REPORT=$(B)/reports/reset_signoff_fast.txt \
	  $(RESET_TARGETS) $(OPENROAD) scripts/reset_report.tcl
	@cat $(B)/reports/reset_signoff_slow.txt $(B)/reports/reset_signoff_fast.txt

# Setup slack with the kit's Liberty on sign-off's parasitics, beside sign-off's own figure
kit-timing:
	@mkdir -p $(B)/reports
	env INPUT_DB=$(B)/final.odb SDC_MODE=func CORNER=slow FINAL_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	  FINAL_REPORT=$(B)/reports/kit_func_slow.txt $(OPENROAD) flow/final_timing.tcl
	$(PYTHON) scripts/kit_timing.py $(B)/reports/kit_func_slow.txt $(SIGNOFF_DIR)/report.json

# Spare cells against their placement record
SPARE_DB ?= $(B)/final.odb
SPARE_OPTIONS ?=
spare-report:
	$(OPENROAD_PYTHON) scripts/spare_report.py $(SPARE_DB) $(SPARE_FILE) $(SPARE_OPTIONS)

region-report:
	$(OPENROAD_PYTHON) scripts/region_report.py $(B)/grt.odb $(B)/reports/regions.txt $(B)/logs/global_route.log
	@cat $(B)/reports/regions.txt

layout-picture:
	env INPUT_DB=$(B)/placed.odb OUTPUT_DEF=$(B)/placed.def $(OPENROAD) scripts/layout_picture.tcl
	$(GDS_PYTHON) scripts/layout_picture.py $(B)/placed.def $(B)/reports/placed.png
	$(GDS_PYTHON) scripts/layout_picture.py $(B)/final.gds $(B)/reports/routed.png

SLICE_LAYOUT ?= $(B)/final.odb
check-slices:
	$(OPENROAD_PYTHON) scripts/check_slices.py $(SLICE_LAYOUT) $(B)/slices.tsv

check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(B)/placed.odb

# Hand-off view checks on the views folder, the abstract also against the final database
# CHECK_OPTIONS passes options such as --damage or --model-corner fast --flat-corner slow
VIEWS_DB ?= $(B)/final.odb
CHECK_OPTIONS ?=
.PHONY: check-models check-abstract check-sdc
check-models:
	$(PYTHON) scripts/check_models.py $(VIEWS_DIR) --work $(B)/checks/models $(CHECK_OPTIONS)

check-abstract:
	$(OPENROAD_PYTHON) scripts/check_abstract.py $(VIEWS_DIR) $(VIEWS_DB) --work $(B)/checks/abstract $(CHECK_OPTIONS)

check-sdc:
	$(PYTHON) scripts/check_sdc_standalone.py $(VIEWS_DIR) --work $(B)/checks/sdc $(CHECK_OPTIONS)

# The kit's NWell rules on a filled copy of the placement, before routing
NWELL_DB ?= $(B)/placed.odb
NWELL_DIR ?= $(B)/nwell
check-nwell:
	$(GDS_PYTHON) scripts/check_nwell.py $(NWELL_DB) $(NWELL_DIR)

times:
	@cat $(B)/times.tsv

clean:
	rm -rf $(B)

# Trial synthesis with the hierarchy kept, for the cell count by unit
trial-units:
	@mkdir -p $(TRIAL_DIR)
	yosys -c flow/synth_units.tcl > $(TRIAL_DIR)/synth_units.log

