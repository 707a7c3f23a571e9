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
