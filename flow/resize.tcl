# Resizing

source flow/open.tcl
source flow/timing.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Repair slew, capacitance, fanout and long wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)

# Repair setup on the placed estimate
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_last_gasp
}

# Connect the supplies of the new buffers
global_connect

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
puts "STAGE resize: done"
write_db $::env(OUTPUT_DB)
