# Global placement

source flow/open.tcl
source flow/timing.tcl

# Place around the fixed SRAMs and slices
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Stitch the scan chains by location
if {$::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
puts "STAGE global_place: done"
write_db $::env(OUTPUT_DB)
