# ECO 1, the held bus reset, on the signed-off database

ECO_START := build/flow/$(DESIGN)/final.odb
ECO_DIR := build/eco/flow
ECO_SDC ?= build/eco/src/constraints/$(DESIGN).sdc
ECO_TARGETS := eco-edit eco-gds eco-extract eco-final-timing eco-views eco-clock-report eco-check-models \
  eco-check-abstract eco-check-sdc

.PHONY: $(ECO_TARGETS)

# Run every ECO stage in its own folder with the patched constraints
$(ECO_TARGETS): BUILD_DIR := $(ECO_DIR)
$(ECO_TARGETS): SDC_FILE := $(ECO_SDC)
$(ECO_TARGETS): VIEWS_DIR := $(ECO_DIR)/views

# Edit by connection, route the changed nets again and refill the opened sites
# The signed-off database is an input only. No rule here may rebuild it, so this target does not depend on finish.
eco-edit:
	@mkdir -p $(ECO_DIR)
	@$(STAGE) eco_edit --out $(ECO_DIR)/final.odb --in flow/eco_held_reset.tcl flow/corners.tcl flow/reroute.tcl \
	  flow/parasitics.tcl flow/timing.tcl $(ECO_SDC) $(ECO_START) \
	  --settings $(CORNER_SETTINGS) DRT_END_ITERATION RCX_RULES RCX_SCALES MODE_PORTS FILL_CELLS -- \
	  env INPUT_DB=$(ECO_START) OUTPUT_DB=$(ECO_DIR)/final.odb OUTPUT_DEF=$(ECO_DIR)/final.def $(OPENROAD_LIVE) \
	  flow/eco_held_reset.tcl

eco-gds: eco-edit
	@$(STAGE) gds --out $(ECO_DIR)/final.gds --in flow/gds.py $(ECO_DIR)/final.def --settings $(GDS_SETTINGS) -- \
	  $(GDS_PYTHON) flow/gds.py $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

eco-extract: eco-edit
	@$(STAGE) extract --out $(ECO_DIR)/final_fast.spef --in flow/extract.tcl flow/parasitics.tcl $(ECO_DIR)/final.odb \
	  --settings $(EXTRACT_SETTINGS) -- env INPUT_DB=$(ECO_DIR)/final.odb SPEF_PREFIX=final $(OPENROAD) flow/extract.tcl

eco-final-timing: eco-extract
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(STAGE) final_timing_$${mode}_$${corner} --out $(ECO_DIR)/reports/final_$${mode}_$${corner}.txt \
	    --in flow/final_timing.tcl flow/timing.tcl $(ECO_SDC) $(ECO_DIR)/final.odb $(ECO_DIR)/final_$${corner}.spef \
	    --settings $(TIMING_SETTINGS) CELL_LIB SRAM_LIB CELL_LIB_FAST SRAM_LIB_FAST -- \
	    env INPUT_DB=$(ECO_DIR)/final.odb SDC_MODE=$$mode CORNER=$$corner $(OPENROAD) flow/final_timing.tcl || exit 1; \
	done; done
	@grep -h "^func\|^shift" $(ECO_DIR)/reports/final_*_*.txt

eco-views: eco-gds eco-extract
	@$(STAGE) views --out $(ECO_DIR)/views/manifest.txt --in flow/views.py flow/views.tcl flow/characterize.tcl \
	  flow/timing_model.py flow/timing.tcl $(ECO_SDC) $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds \
	  $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef --settings $(VIEWS_SETTINGS) -- \
	  env INPUT_DB=$(ECO_DIR)/final.odb INPUT_GDS=$(ECO_DIR)/final.gds $(PYTHON) flow/views.py

# Clock arrivals on the routed ECO database
eco-clock-report: eco-extract
	@mkdir -p $(ECO_DIR)/reports
	env INPUT_DB=$(ECO_DIR)/final.odb CLOCK_SPEF=1 REPORT=$(ECO_DIR)/reports/clock_routed.txt $(OPENROAD) \
	  scripts/clock_report.tcl
	@cat $(ECO_DIR)/reports/clock_routed.txt

# Hand-off view checks on the ECO's views, flat timing with the patched constraints
eco-check-models:
	$(PYTHON) scripts/check_models.py $(ECO_DIR)/views --work $(ECO_DIR)/checks/models $(CHECK_OPTIONS)

eco-check-abstract:
	$(OPENROAD_PYTHON) scripts/check_abstract.py $(ECO_DIR)/views $(ECO_DIR)/final.odb --work $(ECO_DIR)/checks/abstract \
	  $(CHECK_OPTIONS)

eco-check-sdc:
	$(PYTHON) scripts/check_sdc_standalone.py $(ECO_DIR)/views --work $(ECO_DIR)/checks/sdc $(CHECK_OPTIONS)
