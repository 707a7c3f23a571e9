# Simulation checks

PYTHON ?= python3
CHECK_DIR ?= build/flow/ditso_rgbir

# Reset X check of the RTL
XSIM_DESIGN ?= design.json

# Scan shift of the netlist, given as Verilog or as a database
SHIFT_NETLIST ?= $(CHECK_DIR)/final.odb
SHIFT_CHAINS ?= $(CHECK_DIR)/chains.tsv

.PHONY: check-reset-xsim check-scan-shift

check-reset-xsim:
	$(PYTHON) scripts/reset_xsim.py --design $(XSIM_DESIGN)

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SHIFT_NETLIST) --chains $(SHIFT_CHAINS)

# Antenna check of the GDS with the strict copy of the kit's deck, SRAM gates included
ANTENNA_GDS ?= $(CHECK_DIR)/final.gds
ANTENNA_DIR ?= $(CHECK_DIR)/antenna
ANTENNA_SAMPLE_DIR ?= build/antenna_sample
ANTENNA_THREADS ?= 8

.PHONY: check-antenna check-antenna-sample

check-antenna:
	$(PYTHON) scripts/check_antenna.py $(ANTENNA_GDS) ditso_rgbir --build $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

# The good sample must pass, and CI holds the bad one to its failure
check-antenna-sample:
	$(PYTHON) scripts/antenna_sample.py $(ANTENNA_SAMPLE_DIR)
	$(PYTHON) scripts/check_antenna.py $(ANTENNA_SAMPLE_DIR)/good.gds antenna_sample --build $(ANTENNA_SAMPLE_DIR)/good \
	  --threads $(ANTENNA_THREADS)
