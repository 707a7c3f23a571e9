# Parasitic extraction

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source flow/parasitics.tcl
extract_corners final
puts "STAGE extract: done"
