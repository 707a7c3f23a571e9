# DITSO-RGBIR

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: synth scan outline floorplan macros pins grid slices fences global_place spares stitch resize place report cts grt route eco \
  eco_electrical finish gds extract final-timing check-floorplan check-nwell clock-report reset-report reset-report-signoff kit-timing \
  spare-report region-report layout-picture check-slices times clean-flow check-models check-abstract check-sdc

synth scan outline floorplan macros pins grid slices fences global_place spares stitch resize place report cts grt route eco \
  eco_electrical finish gds extract final-timing check-floorplan check-nwell clock-report reset-report reset-report-signoff kit-timing \
  spare-report region-report layout-picture check-slices times check-models check-abstract check-sdc:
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

# Full rebuild to GDS, sign-off and the project's own checks
# Sign-off, the views and the strict antenna check run in the background while the own checks run on the final database.
signoff:
	@$(FLOW) gds
	@$(FLOW) final-timing
	@mkdir -p build/logs
	@failed=""; \
	echo "signoff: ditso_rgbir and its views in the background, logs in build/logs"; \
	signoff run signoff/ditso_rgbir.toml --record > build/logs/signoff_ditso_rgbir.log 2>&1 & signoff=$$!; \
	$(FLOW) views > build/logs/views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory check-antenna ANTENNA_THREADS=4 > build/logs/check_antenna.log 2>&1 & antenna=$$!; \
	python3 scripts/reset_xsim.py || failed="$$failed reset_xsim"; \
	python3 scripts/scan_shift.py --netlist build/flow/ditso_rgbir/final.odb --build build/scan/final \
	  || failed="$$failed scan_shift"; \
	$(FLOW) check-floorplan || failed="$$failed check-floorplan"; \
	openroad -python -exit scripts/check_floorplan.py --routed --build build/flow/ditso_rgbir build/flow/ditso_rgbir/final.odb \
	  || failed="$$failed check-floorplan-routed"; \
	$(FLOW) check-slices || failed="$$failed check-slices"; \
	$(FLOW) check-nwell NWELL_DB=build/flow/ditso_rgbir/final.gds NWELL_DIR=build/flow/ditso_rgbir/nwell_final \
	  || failed="$$failed check-nwell"; \
	$(FLOW) clock-report || failed="$$failed clock-report"; \
	$(FLOW) spare-report || failed="$$failed spare-report"; \
	python3 scripts/check_held_reset.py build/flow/ditso_rgbir/synth.v || failed="$$failed check-held-reset-synth"; \
	python3 scripts/check_held_load.py build/flow/ditso_rgbir/synth.v || failed="$$failed check-held-load-synth"; \
	wait $$views || failed="$$failed views"; \
	cat build/logs/views.log; \
	$(FLOW) check-models || failed="$$failed check-models"; \
	$(FLOW) check-abstract || failed="$$failed check-abstract"; \
	$(FLOW) check-sdc || failed="$$failed check-sdc"; \
	python3 scripts/check_held_reset.py build/flow/ditso_rgbir/views/ditso_rgbir.v || failed="$$failed check-held-reset"; \
	python3 scripts/check_held_load.py build/flow/ditso_rgbir/views/ditso_rgbir.v || failed="$$failed check-held-load"; \
	wait $$signoff || failed="$$failed signoff"; \
	cat build/logs/signoff_ditso_rgbir.log; \
	wait $$antenna || failed="$$failed check-antenna"; \
	tail -n 20 build/logs/check_antenna.log; \
	$(FLOW) reset-report-signoff || failed="$$failed reset-report-signoff"; \
	$(FLOW) kit-timing || failed="$$failed kit-timing"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step ran"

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
