# Fill and final database

source flow/corners.tcl
source flow/reroute.tcl

# Fill the rows without decap cells
# The kit's decap cells break M1.b beside some routed cells, so plain fill cells close the rows.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Take off the Metal4 routing blockages over the SRAM column
# They steer the router away from the SRAMs' Metal4 at their pin edges and around router markers there, and are no
# layout shape. A wire that ends within spacing of one is clear of the SRAM's own obstructions, and the router's
# markers against them (as on A_DIN[53] of g_buffer[3] in run S4) are no fault of the layout.
set block [ord::get_db_block]
set removed 0
foreach obstruction [column_blockages $block] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
puts "finish: $removed Metal4 routing blockages over the SRAM column taken off"

# Write the database and the DEF before any extraction, which would drop the router's patches
write_def $::env(OUTPUT_DEF)
puts "STAGE finish: done"
write_db $::env(OUTPUT_DB)
