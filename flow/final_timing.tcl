# Routed timing at one corner in one mode

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode $::env(SDC_MODE)
if {$corner eq "slow"} {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
} else {
  read_liberty $::env(CELL_LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
}
read_db $::env(INPUT_DB)
if {[info exists ::env(FINAL_SPEF)]} {
  read_spef $::env(FINAL_SPEF)
} else {
  read_spef $::env(BUILD_DIR)/final_$corner.spef
}
set ::clock_tree_built 1
source flow/timing.tcl

# Write the paths and the summary
set report $::env(BUILD_DIR)/reports/final_${mode}_$corner.txt
if {[info exists ::env(FINAL_REPORT)]} {
  set report $::env(FINAL_REPORT)
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set line [format "%-6s %-5s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $mode $corner $setup $tns $hold]
set handle [open $report a]
puts $handle "\n$line"
close $handle
puts "STAGE final_timing: $line"
