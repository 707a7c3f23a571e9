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
export CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
export SRAM_GDS := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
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

# Spare cells
# Groups on a grid over the logic, and in each SRAM pin channel at these distances from the left core edge (um). The
# flip-flops are scan flip-flops, so that one taken into use can join a chain.
export SPARE_PITCH ?= 200
export SPARE_MAX_DISTANCE ?= 200
export SPARE_GROUP ?= sg13g2_inv_2:2 sg13g2_nand2_2:2 sg13g2_nor2_2:2 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 \
  sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_buf_4:1 sg13g2_sdfrbpq_1:2
export SPARE_TIE ?= sg13g2_tielo
export SPARE_CHANNEL_X ?= 200 600
export SPARE_FILE ?= $(BUILD_DIR)/spares.tsv

# Scan stitching
# Chain i takes the flip-flops of the i-th clock named, and flip-flops of one clock share their chains evenly
export SCAN_CHAIN_CLOCKS ?= clk clk clk clk clk clk clk pclk
export SCAN_BAND ?= 11.34
export CHAIN_FILE ?= $(BUILD_DIR)/chains.tsv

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
# Keep-out round each SRAM, in which rows are cut (um). Rule NW.b1 asks 1.8 um of PWell between NWells of different
# nets. The SRAM's NWell reaches its outline on every edge and 0.225 um beyond its pin edge, and a row's NWell reaches
# 0.39 um beyond the row's top (R0) or bottom (MX) edge and up to 0.30 um beyond a cell's side, as the kit's layouts
# draw them. A pin edge therefore needs 1.8 + 0.225 + 0.39 = 2.415 um, a back edge 2.19 um and a side 2.10 um; the
# implementation guide, section SRAM column, gives the derivation.
export SRAM_HALO ?= 2.5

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
# Size of the capture registers under the SRAM data pins. Their read data crosses the channel to the logic: in run
# S2 five of them drove 303 to 380 fF, over the 300 fF limit of the first size, and the repeaters that placement
# gave those wires were legalized beside the SRAM, 515 um away. The second size has a 600 fF limit.
export CAPTURE_MASTER ?= sg13g2_sdfrbpq_2

# Fences
# Each pin channel is a fence for the cells that serve only its pair, and the upper spine a fence for the rest of
# the line buffers, this far (um) left of the inner corner and above it
export SPINE_FENCE_MARGIN ?= 40
export SPINE_FENCE_LIFT ?= 20
export FENCE_MAX_FILL ?= 0.6
export FENCE_FILE ?= $(BUILD_DIR)/fences.tsv

# Global placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Resizing
export SLEW_MARGIN ?= 10
# Data slew target of the repairs on the placement (ns), below the Liberty's 2.5 ns; the clock and reset trees keep
# their own targets
export REPAIR_MAX_TRANSITION ?= 0.5
export CAP_MARGIN ?= 10
# Longest wire without a repeater (um). The channel wires of R2 extracted at up to 0.45 fF/um, so a capture register
# at the far end of a channel, 790 um from its mouth, drove up to 359 fF against the cells' 300 fF limit.
export MAX_WIRE_LENGTH ?= 500
# Cells that no repair may choose: the second size of the scan flip-flop, so that the registers that the slice stage
# places keep their size, site and fixed status through every repair, which buffers their long wires instead.
export REPAIR_DONT_USE ?= sg13g2_sdfrbpq_2
export PORT_BUFFER ?= sg13g2_buf_4
# Cells that global placement leaves under the SRAM column go into a band from this x (um from the die's left edge),
# right of the last bottom pin, to the column's right edge, over this many rows above the skipped bottom rows, and
# the left pins' port buffers to the first x. Beside the pins they would stand over 400 um from any clocked cell, where no spare cell group can be within
# 200 um of both them and a clock leaf. The left pins' wires stay under the longest unbuffered wire.
export PORT_PULL_LEFT ?= 480
export PORT_PULL_BOTTOM ?= 680
export PORT_PULL_ROWS ?= 10
export PORT_PULL_SKIP_ROWS ?= 2
export MODE_PORTS ?= scan_en test_mode
# Each pin channel is fed by its own buffers, which go this far (um) right of the SRAM column with the cells that
# serve a channel from under the column
export CHANNEL_BUFFER ?= sg13g2_buf_4
export SPINE_OFFSET ?= 5.0
# SRAM ties go this many rows beyond the pin edge, past the capture registers
export TIE_ROWS ?= 2
export REPAIR_TIMING ?= 1
export SETUP_MARGIN ?= 0.0
export REPAIR_TNS ?= 100

# Detailed placement
export DPL_MAX_DISPLACEMENT ?= 600 300

# Reset trees
# Each split of the sinks halves them, and every third split from the leaves gets a buffer, so a buffer drives
# eight loads and every sink sits below the same number of buffers. The trunk buffers are listed from the top.
export RESET_TREE_FANOUT ?= 8
export RESET_ROOT_BUFFER ?= sg13g2_buf_16
export RESET_TRUNK_BUFFERS ?= sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8
export RESET_LEAF_BUFFER ?= sg13g2_buf_4
export RESET_SIZE_LADDER ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Slew at any tree load on the placement estimate (ns) above which its driver is sized up, with room below the
# 0.40 ns target for the routed wires
export RESET_SLEW_TARGET ?= 0.25

# Placed timing
export REPORT_PATHS ?= 20

# Clock tree
# IHP's Liberty limits every net to a fanout of 8, the tree's leaves too.
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Seven loads at most, so that every leaf can take a spare flip-flop without breaking the limit
export CTS_CLUSTER_SIZE ?= 7
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 100
# The SRAMs are clocked this much (ns, slow corner) before the mean of the flip-flops, as derived in the
# implementation notes, and the tap delay is the first guess of a tap's delay to the SRAM pins
export SRAM_CLOCK_ADVANCE ?= 0.9
export SRAM_CLOCK_BUFFER ?= sg13g2_buf_8
export SRAM_TAP_DELAY ?= 0.15

# Repair after the tree
# The flow times with the kit's Liberty, whose cells are 1 to 6% slower than those of sign-off's copy, and closes
# with margin on both. The hold margins cover the fast corner's difference between the two. With a setup margin of
# 0.1 ns, run RB3 read -0.039 ns on the kit's Liberty after three electrical rounds; at 0.2 ns with the data slew
# target, the repair after the tree of run ST1 met its margin (+0.201 ns, against +0.004 ns in RB3).
export CTS_SETUP_MARGIN ?= 0.2
export HOLD_MARGIN ?= 0.06

# Global routing and antennas
# Capacity taken off each layer, chosen from the congestion map at the channel mouths
export GRT_ADJUSTMENTS ?= Metal2:0.3 Metal3:0.3 Metal4:0.1 Metal5:0.1
# The fenced placement left one overflowing edge at a channel mouth after 15 congestion iterations and none after 18
export GRT_ITERATIONS ?= 50
# Depth of the Metal4 strip along each SRAM pin edge, inside the halo, and its reach beyond the SRAM's sides (um)
export SRAM_EDGE_STRIP ?= 1.0
export SRAM_EDGE_MARGIN ?= 1.0
# Timing-driven weighting of critical nets times every congestion iteration at both corners, which made a
# single iteration take minutes
export GRT_CRITICAL_NETS ?= 0
# Global routing stops on any overflow unless this is 1, which leaves the overflow to the detailed router
export GRT_ALLOW_CONGESTION ?= 1
# Repair on the global-route estimate, with the slew, capacitance and hold margins of the earlier stages. It is off:
# the estimate after routing the fenced placement was +0.46 ns of setup and -0.00 ns of hold slack, and the repair
# legalized the whole design after each of its steps, five times in eleven minutes before it was stopped. What is
# left is repaired on the routed database instead.
export GRT_REPAIR ?= 0
export GRT_SETUP_MARGIN ?= 0.0
export ANTENNA_DIODE ?= sg13g2_antennanp
export ANTENNA_ITERATIONS ?= 2
# Distance within which a diode or driver on the same net counts as beside an SRAM pin, or a diode as beside a gate
# that an SRAM drives (um). The rows along a pin edge are nearly full of capture registers and tie cells, so the
# legalizer puts most diodes 10 to 35 um from their pins.
export SRAM_DIODE_REACH ?= 40
export ANTENNA_MARGIN ?= 20

# Detailed routing
export ROUTE_THREADS ?= 8
# The router stops early once no marker is left. The first routed run, which started from 2,823 overflowing edges
# over the SRAM column, still had 693 markers after ten passes at 3 to 15 minutes a pass.
export DRT_END_ITERATION ?= 20

# Repair on the routed database
# Setup is repaired with margin so that the final timing on the kit's Liberty stays above zero after the
# electrical rounds, and hold with margin for sign-off's copy of the fast Liberty
export ECO_SETUP_MARGIN ?= 0.06
export ECO_HOLD_MARGIN ?= 0.07
# Nets that the setup repair may keep as they are when it cannot read their global route (RSZ-0074, run RC1)
export ECO_KEPT_NETS ?= 20
# Cells that the repairs on the routed database may not choose. They size buffers from wire-load models there
# (EST-0027), and the electrical rounds of run S2 strung sg13g2_buf_1 repeaters into an SRAM input path that then
# missed setup by 0.198 ns.
export ECO_DONT_USE ?= sg13g2_buf_1
# Rounds of diodes and rerouting after the repair, since the routed nets broke the antenna rule on 37 nets that were
# clean on the global route
export ECO_ANTENNA_ROUNDS ?= 3
# Rounds of slew, capacitance and fanout repair after the eco stage, each judged on a fresh extraction. Run S4 ended
# its three rounds with four slew misses, each round's reroute having made others.
export ECO_ELECTRICAL_ROUNDS ?= 4
# The buffer that the electrical rounds put beside an SRAM input with a slew miss, or beside a driver that cannot grow
export ECO_REPEATER ?= sg13g2_buf_8

# Fill, without decap cells
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Extraction
# The kit's rules are nominal, and sign-off spreads their capacitance by 12% for the slow and fast corners
export RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_SCALES ?= slow 1.12 fast 0.88

# GDS
export KLAYOUT_TECH ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
export KLAYOUT_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
export GDS_PYTHON ?= $(PYTHON_EXE)

# Hand-off views
export VIEWS_DIR ?= $(BUILD_DIR)/views
export CELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYP := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
# The abstract obstructs the bloated shapes of each layer, the tool's default. Whole occupied layers would also
# close TopMetal2 over the block, because the notch is obstructed on every layer.
export VIEWS_LEF_BLOAT ?= 10
export VIEWS_OBS_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
export VIEWS_SUPPLY_LAYER ?= TopMetal1
# Timing model tables: transitions of a chip driver at the clock and data pins (ns), and output loads (pF)
export MODEL_CLOCK_SLEWS ?= 0.05 0.1 0.2 0.5
export MODEL_DATA_SLEWS ?= 0.02 0.05 0.2 0.5
export MODEL_LOADS ?= 0.01 0.05 0.07 0.09 0.2
