# ECO 1, held bus reset

ECO_PATCH ?= eco/held_bus_reset.patch
ECO_SRC_DIR := build/eco/src
ECO_SYNTH_DIR := build/eco/synth
ECO_DESIGN := build/eco/design_eco.json
ECO_SOURCES := $(shell find rtl tb constraints -type f 2>/dev/null) design.json

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

# Copy the sources and patch the copy
# Any offset, fuzz or rejected hunk fails, because the patch is made against these exact sources. The new copy is
# patched beside the old one and replaces it only once the patch has applied.
$(ECO_DESIGN): $(ECO_PATCH) $(ECO_SOURCES) eco/write_design.py eco/eco.mk
	@rm -f $(ECO_DESIGN) build/eco/design_frozen.json
	@rm -rf $(ECO_SRC_DIR).new
	@mkdir -p $(ECO_SRC_DIR).new
	@echo "eco-src: copying rtl tb constraints design.json into $(ECO_SRC_DIR).new"
	@cp -r rtl tb constraints design.json $(ECO_SRC_DIR).new/
	@echo "eco-src: applying $(ECO_PATCH)"
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC_DIR).new \
	  -i $(abspath $(ECO_PATCH)) > build/eco/patch.log 2>&1; status=$$?; \
	  sed 's/^/  /' build/eco/patch.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|hunk|reject|malformed|garbage' build/eco/patch.log; then \
	    echo "eco-src: FAILED, $(ECO_PATCH) does not apply cleanly (patch exit $$status), see $(ECO_SRC_DIR).new"; \
	    exit 1; fi
	@rm -rf $(ECO_SRC_DIR)
	@mv $(ECO_SRC_DIR).new $(ECO_SRC_DIR)
	@echo "eco-src: patched copy in $(ECO_SRC_DIR)"

# Describe the patched design, and the frozen RTL with the patched bench
	@python3 eco/write_design.py --frozen design.json --source $(ECO_SRC_DIR) \
	  --eco $(ECO_DESIGN) --frozen-bench build/eco/design_frozen.json
	@echo "eco-src: done"

# Synthesize the patched RTL with the frozen design's synthesis stage
eco-synth: eco-src
	@$(FLOW) synth BUILD_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN) \
	  SDC_FILE=$(ECO_SRC_DIR)/constraints/ditso_rgbir.sdc
