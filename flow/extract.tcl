# Parasitic extraction

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source flow/parasitics.tcl
extract_corners $::env(SPEF_PREFIX)
puts "STAGE extract: done"
