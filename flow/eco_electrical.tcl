# One round of slew, capacitance, fanout and setup repair on the extracted routed wires
# The round reads the wires that flow/extract.tcl extracted from its input in a session of its own, counts the misses
# with the mode inputs free (so that both modes are covered), and when any is left repairs them, routes the touched
# nets again and adds diodes where the new routes need them. flow/eco_rounds.py extracts again and repeats.

source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/reroute.tcl
source flow/electrical_repair.tcl
source flow/slices.tcl
source flow/sram_diodes.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set tag $::env(ROUND_TAG)

foreach {corner scale} $::env(RCX_SCALES) {
  read_spef -corner $corner $::env(BUILD_DIR)/$::env(SPEF_PREFIX)_$corner.spef
}
unset_case_analysis [get_ports $::env(MODE_PORTS)]
lassign [electrical_misses $block $reports/${tag}_before.txt] slew capacitance fanout
set markers [marker_nets $block $::env(ROUTE_REPORT)]
puts "ROUND $tag: $::blockage_markers router markers only against the column's routing blockages, left to sign-off"
source flow/timing.tcl
set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
puts "ROUND $tag misses: slew $slew capacitance $capacitance fanout $fanout markers [dict size $markers] setup $setup"
if {$slew + $capacitance + $fanout + [dict size $markers] + $setup == 0 || !$::env(ROUND_REPAIR)} {
  exit
}

# Block Metal4 where the last route left a marker against an SRAM
# One A_DOUT net of R3 kept climbing to Metal5 beside an SRAM obstruction at the pin edge through every pass, so the
# router is kept 1 um away from each such marker on Metal4.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ROUTE_REPORT)]
set sources ""
set blocked 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer Metal4} $line -> x1 y1 x2 y2]} continue
  if {![string match "*inst:*u_macro*" $sources]} continue
  odb::dbObstruction_create $block [$tech findLayer Metal4] [expr {round(($x1 - 1.0) * $dbu)}] \
    [expr {round(($y1 - 1.0) * $dbu)}] [expr {round(($x2 + 1.0) * $dbu)}] [expr {round(($y2 + 1.0) * $dbu)}]
  incr blocked
}
close $handle
puts "$tag: $blocked Metal4 blockages at router markers beside an SRAM"

# Repair on the extracted wires (flow/electrical_repair.tcl): a buffer beside each SRAM input with a slew miss and
# beside each weak driver that cannot grow, then upsize the drivers of the other nets with misses, and leave to
# repair_design only what is left. The scripted registers keep their size (flow/corners.tcl), and no repair here
# chooses the cells of ECO_DONT_USE.
set before [note_cells $block]
global_route -start_incremental -allow_congestion
set dont_use [concat $::env(REPAIR_DONT_USE) $::env(ECO_DONT_USE)]
set_dont_use $::env(ECO_DONT_USE)
unset_case_analysis [get_ports $::env(MODE_PORTS)]
buffer_far_loads $block $reports/${tag}_before.txt $reports/${tag}_left.txt $::env(ECO_REPEATER) $dont_use $tag
if {[upsize_drivers $block $reports/${tag}_left.txt $dont_use]} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
source flow/timing.tcl

# Size the cells of the paths under the setup margin
# Each reroute moves the worst paths by some tens of ps, and the eco stage's repair is not run again. On the wires
# of RB4's second round, sizing alone took its last miss (first_sum[10] of g_estimator[2], -0.038 ns on the kit's
# Liberty, which useful skew could not take for hold) to +0.167 ns with two cells upsized. On extracted wires the
# repair can size but not buffer (RSZ-0075).
repair_setup_routed $tag

# Delay the clock of the flip-flops that still miss setup
# One sg13g2_buf_2 on a leaf adds about 0.09 ns at slow and 0.05 ns at fast; eight at most for one flip-flop.
skew_setup_misses $block $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) sg13g2_buf_2 0.08 8 $tag
restore_scripted_registers

# Give new nets at the SRAMs' edges their diodes
protect_sram_edges $block $::env(ANTENNA_DIODE) $::env(SRAM_MASTER) $::env(SRAM_HALO) $::env(SRAM_DIODE_REACH) $tag
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
refix_slices $block $::env(SLICE_FILE)

# Route again what the repair touched and what the last route left markers on
set changed [changed_nets $block $before]
dict for {name net} $markers {
  dict set changed $name $net
}
if {![dict size $changed]} {
  puts "ROUND $tag: no change"
  write_db $::env(OUTPUT_DB)
  exit
}
reroute_nets $changed $reports $tag

# Fix the scripted registers again after the diode rounds
# The diode rounds set capture[10] of g_buffer[2] placed, on its site, in the last electrical round of run S4.
refix_slices $block $::env(SLICE_FILE)
puts "ROUND $tag: repaired and routed again"
write_db $::env(OUTPUT_DB)
