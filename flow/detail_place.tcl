# Detailed placement

source flow/open.tcl

# Legalize and check
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
global_connect
puts "STAGE detail_place: legal"
write_db $::env(OUTPUT_DB)
