# Global routing and antenna repair

source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
source flow/fences.tcl
source flow/slices.tcl
source flow/sram_diodes.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Keep capacity free on the lower layers for pin access
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Keep Metal4 off the SRAMs' pin edges
# The SRAM's Metal4 obstructions reach its pin edge. A channel net that climbed to Metal5 there, to run along the edge
# to the spine, broke the Metal4 spacing to them after every repair pass of runs S2 and S3. A strip along each pin
# edge, in place before any wire, keeps every Metal4 shape and via clear of it. Added after routing, in R3, the same
# strip left 12 shorts with the wires already in it.
set block [ord::get_db_block]
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SRAM_EDGE_STRIP) * $dbu)}]
set margin [expr {round($::env(SRAM_EDGE_MARGIN) * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set low [expr {[$box yMin] - $strip}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $strip}]
  }
  odb::dbObstruction_create $block $metal4 [expr {[$box xMin] - $margin}] $low [expr {[$box xMax] + $margin}] $high
  incr strips
}
puts "global_route: Metal4 kept off the pin edges of $strips SRAMs"

# Route and keep the congestion map
set options {}
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend options -allow_congestion
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/congestion.rpt \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -verbose {*}$options

# Drop the channel fences
# Repair and antenna repair legalize their cells inside the command, where a buffer on an SRAM or a diode in a
# channel found no legal site outside the fences (DPL-0036).
foreach group [$block getGroups] {
  if {[string match fence_* [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Protect the SRAMs' edges with diodes and route them in
global_route -start_incremental
protect_sram_edges $block $::env(ANTENNA_DIODE) $::env(SRAM_MASTER) $::env(SRAM_HALO) $::env(SRAM_DIODE_REACH) \
  global_route
global_connect
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_diodes.rpt

# Repair on the global-route estimate and reroute the changed nets
# Setup reads worse on the routed estimate than after the tree, and better again once extracted, so the repair
# here aims at a small margin only.
if {$::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  unset_case_analysis [get_ports $::env(MODE_PORTS)]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH)
  source flow/timing.tcl
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN)
  restore_scripted_registers
  fence_new_cells
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
}

# Repair antennas with diodes and reroute the changed nets
if {$::env(ANTENNA_ITERATIONS) > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
}
check_placement
check_antennas -report_file $reports/antenna_grt.rpt
global_connect

# Report the estimate at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "STAGE global_route: done"
write_db $::env(OUTPUT_DB)
