# Detailed placement

source flow/open.tcl
source flow/fences.tcl

# Legalize and check
fence_new_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
fence_intruders
global_connect
puts "STAGE detail_place: legal"
write_db $::env(OUTPUT_DB)
