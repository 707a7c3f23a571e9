# Placed timing and figures

source flow/open.tcl
source flow/timing.tcl
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# Check the supplies of the placed cells
set supply_check_options {}
source flow/supply_check.tcl

# Count the cells and measure the areas
set dbu [$block getDbUnitsPerMicron]
set logic 0
set buffers 0
set ties 0
set flops 0
set scan 0
set gates 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[regexp {^sg13g2_buf_\d+$} $name]} {
    incr buffers
  } elseif {$name in {sg13g2_tiehi sg13g2_tielo}} {
    incr ties
  } else {
    incr logic
    if {[string match sg13g2_*df* $name]} {
      incr flops
      if {[string match sg13g2_sdf* $name]} {
        incr scan
      }
    } elseif {[string match *lgcp* $name]} {
      incr gates
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set points {}
set vector [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
lappend points {*}[lrange $points 0 1]
set core_area 0.0
foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
  set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set core_area [expr {abs($core_area)}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Timing at the slow corner
set paths $::env(REPORT_PATHS)
report_checks -path_delay max -group_path_count $paths -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $reports/placed_paths.txt
report_checks -path_delay max -group_path_count $paths -sort_by_slack -format end > $reports/placed_endpoints.txt
report_worst_slack -max
report_tns -max
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# Write the summary
set summary [open $reports/placed_summary.txt w]
puts $summary [format "%-40s %10d" "logic cells (buffers and ties aside)" $logic]
puts $summary [format "%-40s %10d" "flip-flops" $flops]
puts $summary [format "%-40s %10d" "scan flip-flops" $scan]
puts $summary [format "%-40s %10d" "clock gates" $gates]
puts $summary [format "%-40s %10d" "buffers" $buffers]
puts $summary [format "%-40s %10d" "ties" $ties]
puts $summary [format "%-40s %12.0f um2" "standard cell area" $area]
puts $summary [format "%-40s %12.0f um2" "macro area" $macro_area]
puts $summary [format "%-40s %8.2f x %.2f um" "die bounding box" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-40s %8.2f x %.2f um" "core bounding box" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-40s %12.0f um2" "core L area" $core_area]
puts $summary [format "%-40s %12.0f um2" "row area" $row_area]
puts $summary [format "%-40s %11.1f %%" "utilization over the L" [expr {100 * ($area + $macro_area) / $core_area}]]
puts $summary [format "%-40s %10.3f ns" "worst setup slack" [sta::time_sta_ui $wns]]
puts $summary [format "%-40s %10.3f ns" "total negative slack" [sta::time_sta_ui $tns]]
puts $summary ""
puts $summary "Worst setup paths"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $summary [format "%8.3f ns  %s -> %s" {*}$entry]
}
close $summary

# Keep the main report last, as the stage output
file copy -force $reports/placed_paths.txt $reports/placed_timing.txt
puts "STAGE report: wns [format %.3f [sta::time_sta_ui $wns]] ns, tns [format %.1f [sta::time_sta_ui $tns]] ns"
