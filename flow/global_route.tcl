# Global routing and antenna repair

source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Keep capacity free on the lower layers for pin access
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Route and keep the congestion map
set options {}
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend options -allow_congestion
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/congestion.rpt \
  -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -verbose {*}$options

# Repair antennas with diodes and reroute the changed nets
# With overflow left over the SRAMs, the reroute after the repair (11,000 nets, jumpers or not) ran for over
# 15 minutes, so ANTENNA_ITERATIONS = 0 skips it and the routed check reports the antennas.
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
