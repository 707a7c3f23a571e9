# Fill and final database

source flow/corners.tcl

# Fill the rows without decap cells
# The kit's decap cells break M1.b beside some routed cells, so plain fill cells close the rows.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database and the DEF before any extraction, which would drop the router's patches
write_def $::env(OUTPUT_DEF)
puts "STAGE finish: done"
write_db $::env(OUTPUT_DB)
