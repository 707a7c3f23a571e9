# Placed database with the rows filled, as the finish stage fills them, for the NWell check of the placement
# The copy is written as DEF for the GDS writer and never read back by the flow.

read_db $::env(INPUT_DB)
filler_placement $::env(FILL_CELLS)
write_def $::env(OUTPUT_DEF)
puts "nwell_fill: [llength [get_cells *]] cells"
