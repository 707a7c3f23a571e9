# Detailed routing

source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Route on the signal layers that the session setup names
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/route_drc.rpt -verbose 1

# Count what is left
set markers [llength [[ord::get_db_block] getMarkerCategories]]
check_antennas -report_file $reports/antenna_route.rpt
puts "STAGE detail_route: done"
write_db $::env(OUTPUT_DB)
