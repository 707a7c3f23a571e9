# Global placement

source flow/open.tcl
source flow/timing.tcl
set block [ord::get_db_block]

# Read the fence plan
set boxes [dict create]
set kinds [dict create]
set members [dict create]
set plan [open $::env(FENCE_FILE)]
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "box"} {
    dict lappend boxes [lindex $fields 1] [lrange $fields 3 6]
    dict set kinds [lindex $fields 1] [lindex $fields 2]
  } elseif {[lindex $fields 0] eq "member"} {
    dict lappend members [lindex $fields 1] [lindex $fields 2]
  } else {
    error "fence plan: unparsed line '$line'"
  }
}
close $plan
foreach name {channel_0 channel_1 channel_2 spine under} {
  if {![dict exists $boxes $name]} {
    error "fence plan: no box $name"
  }
}

# Place with the pin channels and the strip under the column blocked
# The placer does not know that the SRAMs leave no vertical track, and put the line buffers' row rotation under the
# column, where every wire to a channel has to go round it. With the strip kept free the line buffers settle in the
# spine, and the strip is left to the wires that run to the pins on the left and bottom edges.
set blockages {}
foreach name {channel_0 channel_1 channel_2 under} {
  foreach box [dict get $boxes $name] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
}
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Create the channel fences for legalization
# The spine gets none. As an inclusive region the legalizer emptied it of every other cell, by up to 870 um.
foreach name {channel_0 channel_1 channel_2} {
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType EXCLUSIVE
  foreach box [dict get $boxes $name] {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region fence_$name]
  foreach inst_name [dict get $members $name] {
    $group addInst [$block findInst $inst_name]
  }
}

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
