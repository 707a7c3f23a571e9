# DITSO-RGBIR

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: synth scan outline floorplan macros pins grid slices fences global_place stitch resize place report cts grt route eco eco_electrical \
  finish gds extract final-timing check-floorplan check-nwell clock-report region-report layout-picture check-slices times clean-flow \
  check-models check-abstract check-sdc

synth scan outline floorplan macros pins grid slices fences global_place stitch resize place report cts grt route eco eco_electrical finish gds \
  extract final-timing check-floorplan check-nwell clock-report region-report layout-picture check-slices times check-models check-abstract \
  check-sdc:
	@$(FLOW) $@

clean-flow:
	@$(FLOW) clean

# Hand-off views for chip integration
.PHONY: views
views:
	@$(FLOW) views

# Integration checks, as CI runs them
.PHONY: ci check-floorplan-bad trial signoff

ci:
	bash scripts/ci.sh

# A floorplan with one SRAM turned round must fail the floorplan check on that SRAM
check-floorplan-bad:
	@openroad -python -exit scripts/check_floorplan.py --damage build/flow/ditso_rgbir/placed.odb \
	  > build/flow/ditso_rgbir/check_floorplan_bad.log 2>&1; status=$$?; \
	  grep '^FAIL macro orientation' build/flow/ditso_rgbir/check_floorplan_bad.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL macro orientation' build/flow/ditso_rgbir/check_floorplan_bad.log; then \
	    echo "check-floorplan-bad: the damaged floorplan failed as expected"; \
	  else echo "check-floorplan-bad: the damaged floorplan was not caught (exit $$status)"; exit 1; fi

# Full rebuild to GDS, sign-off and the project's own checks, for the frozen design and then for ECO 1
# The frozen design's sign-off and views run in the background while the ECO is built from its final database. The
# two sign-off runs go one after the other, because each records its figures in runs/signoff.csv.
signoff:
	@$(FLOW) gds
	@$(FLOW) final-timing
	@mkdir -p build/logs
	@failed=""; \
	echo "signoff: ditso_rgbir and its views in the background, logs in build/logs"; \
	signoff run signoff/ditso_rgbir.toml --record > build/logs/signoff_ditso_rgbir.log 2>&1 & frozen=$$!; \
	$(FLOW) views > build/logs/views.log 2>&1 & views=$$!; \
	python3 scripts/reset_xsim.py || failed="$$failed reset_xsim"; \
	python3 scripts/scan_shift.py --netlist build/flow/ditso_rgbir/final.odb --build build/scan/final \
	  || failed="$$failed scan_shift"; \
	$(FLOW) check-floorplan || failed="$$failed check-floorplan"; \
	$(FLOW) check-slices || failed="$$failed check-slices"; \
	$(FLOW) check-nwell NWELL_DB=build/flow/ditso_rgbir/final.gds NWELL_DIR=build/flow/ditso_rgbir/nwell_final \
	  || failed="$$failed check-nwell"; \
	$(FLOW) clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory eco-src eco-synth || failed="$$failed eco-synth"; \
	$(FLOW) eco-views eco-final-timing || failed="$$failed eco-flow"; \
	wait $$views || failed="$$failed views"; \
	cat build/logs/views.log; \
	wait $$frozen || failed="$$failed signoff"; \
	cat build/logs/signoff_ditso_rgbir.log; \
	echo "signoff: ditso_rgbir_eco1 in the background, log in build/logs/signoff_ditso_rgbir_eco1.log"; \
	signoff run signoff/ditso_rgbir_eco1.toml --record > build/logs/signoff_ditso_rgbir_eco1.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	wait $$eco || failed="$$failed signoff-eco1"; \
	cat build/logs/signoff_ditso_rgbir_eco1.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step ran"

# ECO 1 stages on the frozen design's final database
.PHONY: eco-edit eco-gds eco-extract eco-final-timing eco-views eco-clock-report eco-checks eco-check-models \
  eco-check-abstract eco-check-sdc
eco-edit eco-gds eco-extract eco-final-timing eco-views eco-clock-report eco-check-models eco-check-abstract \
  eco-check-sdc: eco-src
	@$(FLOW) $@

# The project's own checks on the ECO's database, and the held bus reset structure on both designs
ECO_BUILD := build/eco/flow
eco-checks: eco-src
	@failed=""; \
	python3 scripts/reset_xsim.py --design build/eco/design_eco.json --build build/xsim/eco || failed="$$failed reset_xsim"; \
	python3 scripts/scan_shift.py --netlist $(ECO_BUILD)/final.odb --build build/scan/eco || failed="$$failed scan_shift"; \
	openroad -python -exit scripts/check_floorplan.py --routed --build build/flow/ditso_rgbir $(ECO_BUILD)/final.odb \
	  || failed="$$failed check-floorplan"; \
	$(FLOW) check-slices SLICE_LAYOUT=$(ECO_BUILD)/final.odb || failed="$$failed check-slices"; \
	$(FLOW) check-nwell NWELL_DB=$(ECO_BUILD)/final.gds NWELL_DIR=$(ECO_BUILD)/nwell_final || failed="$$failed check-nwell"; \
	$(FLOW) eco-clock-report || failed="$$failed clock-report"; \
	python3 scripts/check_held_reset.py $(ECO_BUILD)/views/ditso_rgbir.v || failed="$$failed check-held-reset"; \
	python3 scripts/check_held_reset.py build/eco/synth/synth.v || failed="$$failed check-held-reset-synth"; \
	if python3 scripts/check_held_reset.py build/flow/ditso_rgbir/views/ditso_rgbir.v > build/eco/held_reset_frozen.log; then \
	  failed="$$failed check-held-reset-frozen"; echo "eco-checks: the frozen netlist passed the held bus reset check"; \
	else echo "eco-checks: the frozen netlist fails the held bus reset check, as it must"; fi; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; echo "eco-checks: every check passed"

# Supply feed points for the IR drop, from the grid stage's database (the output is committed)
.PHONY: power-sources
power-sources:
	@$(FLOW) grid
	openroad -python -exit scripts/power_sources.py build/flow/ditso_rgbir/grid.odb signoff/ditso_rgbir.power.toml

# Trial synthesis by unit at both heights
trial:
	@for height in 5 7; do \
	  mkdir -p build/trial/units_h$$height; \
	  $(FLOW) trial-units REG_H=$$height TRIAL_DIR=build/trial/units_h$$height || exit 1; \
	  python3 flow/trial_report.py build/trial/units_h$$height/units.json; \
	done

include flow/checks.mk
include eco/eco.mk
