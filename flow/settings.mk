# Flow settings for ditso_rgbir

# Design and run
export DESIGN ?= ditso_rgbir
export DESIGN_JSON ?= design.json
export REG_H ?= 5
export BUILD_DIR ?= build/flow/$(DESIGN)
export THREADS ?= 4
export PYTHON ?= python3

# Routing layers and wire estimates
# Resistance (kohm/um) and capacitance (pF/um) of an average routed wire, as correlated with extraction on this kit
export SIGNAL_LAYERS ?= Metal2-Metal5
export WIRE_RC_SIGNAL ?= 2.07e-3 1.73e-4
export WIRE_RC_CLOCK ?= 2.49e-3 1.45e-4

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export SRAM_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist

# Constraints
export SDC_FILE ?= constraints/$(DESIGN).sdc
export SDC_MODE ?= func

# Synthesis
export SYNTH_PERIOD_PS ?= 6734
# Clock gates, latches and scan twins stay out of mapping, and scan_replace adds the scan twins later
export SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp
export ABC_SCRIPT ?= +strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c
export ABC_DRIVER ?= sg13g2_buf_4
export ABC_LOAD_FF ?= 6.0
export TIE_HI ?= sg13g2_tiehi L_HI
export TIE_LO ?= sg13g2_tielo L_LO

# Scan replacement
export SCAN_REMOVE_BUFFERS ?= 1
export SCAN_CHAINS ?= 8
export SCAN_STITCH_TCL ?=

# Floorplan
export OUTLINE_FILE ?= flow/$(DESIGN).outline.json
export TARGET_UTIL ?= 0.53
export UTIL_TOLERANCE ?= 0.02
export DIE_ASPECT ?= 1.3
export NOTCH_X ?= 0.6
export NOTCH_Y ?= 0.55
export CORE_MARGIN ?= 13.44
export SITE ?= CoreSite
export TRACKS ?= Metal1:0.48:0.42 Metal2:0.48:0.42 Metal3:0.48:0.42 Metal4:0.48:0.42 Metal5:0.48:0.42
export NOTCH_OBSTRUCTION_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# Macros
export SRAM_CHANNEL ?= 90.0
export SRAM_BACK_GAP ?= 10.0
export SRAM_HALO ?= 2.0

# Pins
export PIN_LAYER_H ?= Metal3
export PIN_LAYER_V ?= Metal2
export PIN_PITCH_TRACKS ?= 10
export PIN_LENGTH ?= 1.0

# Power grid
export RAIL_WIDTH ?= 0.44
export STRAP_WIDTH ?= 2.2
export STRAP_PITCH ?= 75.6
export STRAP_OFFSET ?= 13.6
export SRAM_STRAP_WIDTH ?= 4.0
export SRAM_STRAP_SPACING ?= 6.0
export SRAM_STRAP_PITCH ?= 20.0
export SRAM_STRAP_OFFSET ?= 4.0

# Slice placement
export SLICE_FILE ?= $(BUILD_DIR)/slices.tsv

# Global placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Resizing
export SLEW_MARGIN ?= 10
export CAP_MARGIN ?= 10
export MAX_WIRE_LENGTH ?= 800
export PORT_BUFFER ?= sg13g2_buf_4
export REPAIR_TIMING ?= 1
export SETUP_MARGIN ?= 0.0
export REPAIR_TNS ?= 100

# Detailed placement
export DPL_MAX_DISPLACEMENT ?= 600 300

# Placed timing
export REPORT_PATHS ?= 20
