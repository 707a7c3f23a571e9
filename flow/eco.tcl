# Timing repair on the routed database

source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/reroute.tcl
source flow/slices.tcl
source flow/sram_diodes.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Read the routed wires of both corners
# They are extracted in a session of their own, because extraction drops the router's patches from the database.
foreach {corner scale} $::env(RCX_SCALES) {
  read_spef -corner $corner $::env(BUILD_DIR)/routed_$corner.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before.txt

set before [note_cells $block]

# Repair slew, setup and hold on the extracted wires
# The mode inputs are freed from case analysis for the slew repair, as in the earlier stages.
global_route -start_incremental -allow_congestion
set_dont_use $::env(ECO_DONT_USE)
unset_case_analysis [get_ports $::env(MODE_PORTS)]
# Repair on the wires' real load, with no wire-length limit
# Placement already split the long wires. With the 500 um limit here too, the first eco of run R3 split 188 more
# routed nets, and the reroute of all that it touched ended congested.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source flow/timing.tcl
repair_setup_routed eco
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
restore_scripted_registers

# Give new nets at the SRAMs' edges their diodes
protect_sram_edges $block $::env(ANTENNA_DIODE) $::env(SRAM_MASTER) $::env(SRAM_HALO) $::env(SRAM_DIODE_REACH) eco
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
refix_slices $block $::env(SLICE_FILE)

# Route again every net whose cells changed or moved, and those that the router left markers on
set changed [changed_nets $block $before]
dict for {name net} [marker_nets $block $reports/route_drc.rpt] {
  dict set changed $name $net
}
reroute_nets $changed $reports eco

# Fix the scripted registers again after the diode rounds
# The diode rounds set capture[10] of g_buffer[2] placed, on its site, in the last electrical round of run S4.
refix_slices $block $::env(SLICE_FILE)
puts "STAGE eco: done"
write_db $::env(OUTPUT_DB)
