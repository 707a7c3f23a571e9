# DITSO-RGBIR

FLOW := $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: synth scan outline floorplan macros pins grid slices global_place resize place report check-floorplan \
  times clean-flow

synth scan outline floorplan macros pins grid slices global_place resize place report check-floorplan times:
	@$(FLOW) $@

clean-flow:
	@$(FLOW) clean
