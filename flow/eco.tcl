# Timing repair on the routed database

source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
source flow/timing.tcl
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

# Keep Metal4 off a strip along each SRAM's pin edge
# The SRAMs' Metal4 supply pins run to their edges, and a signal wire that the router ended on Metal4 at the edge,
# to reach Metal5 over the SRAM, broke the spacing to them in R1 and R2 after every pass. The signal pins are on
# Metal2, so the strip costs no pin access. The wires that now cross a strip are routed again.
set tech [[ord::get_db] getTech]
set strip [expr {round($::env(SRAM_EDGE_STRIP) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block [$tech findLayer Metal4] [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
  } else {
    odb::dbObstruction_create $block [$tech findLayer Metal4] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
  }
}

# Note every cell, its master and its place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold on the extracted wires
# The mode inputs are freed from case analysis for the slew repair, as in the earlier stages.
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports $::env(MODE_PORTS)]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
source flow/timing.tcl
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose

# Take the wires off every net whose cells changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# Take the wires off the nets that the router left markers on too
set markers [open $reports/route_drc.rpt]
while {[gets $markers line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [split [string trim $sources] " "] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
close $markers
set unwired 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: [dict size $changed] nets touched by the repair or left with router markers, $unwired of them unwired"
global_route -end_incremental -allow_congestion
global_connect

# Route the touched nets again
if {[dict size $changed] > 0} {
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drc.rpt -verbose 1
}

# Repair the antennas that the new routes made, with diodes, and route again
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas -report_file $reports/antenna_eco.rpt]} break
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
  global_connect
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antenna_eco.rpt
puts "STAGE eco: done"
write_db $::env(OUTPUT_DB)
