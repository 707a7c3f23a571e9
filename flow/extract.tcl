# Parasitic extraction

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# Extract with the kit's nominal rules, then scale the capacitance for the slow and fast corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(BUILD_DIR)/final_nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} $::env(RCX_SCALES) {
  set handle [open $::env(BUILD_DIR)/final_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $handle
}
file delete $nominal
puts "STAGE extract: done"
