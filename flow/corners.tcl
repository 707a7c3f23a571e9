# Session setup with the slow and fast corners

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)

# The scripted registers keep the size that the slice stage gave them
set_dont_use $::env(REPAIR_DONT_USE)

# Wire parasitics for placement estimates
set_wire_rc -signal -resistance [lindex $::env(WIRE_RC_SIGNAL) 0] -capacitance [lindex $::env(WIRE_RC_SIGNAL) 1]
set_wire_rc -clock -resistance [lindex $::env(WIRE_RC_CLOCK) 0] -capacitance [lindex $::env(WIRE_RC_CLOCK) 1]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
