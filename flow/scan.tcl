# Netlist preparation and scan flip-flops

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(INPUT_NETLIST)
link_design $::env(DESIGN)

# Remove the buffers that synthesis inserted
if {$::env(SCAN_REMOVE_BUFFERS)} {
  remove_buffers
}

# Give every tied pin a tie cell of its own
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Replace every flip-flop by its scan twin
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# Drive the scan enable of every scan flip-flop from scan_en, leaving scan data for the stitching
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $enable
    incr flops
  } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] sequential cells have no scan twin: [lrange $plain 0 9]"
}

# Report the netlist that enters placement
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
  }
}
puts [format "STAGE scan: %d cells, %d scan flip-flops, cell area %.0f um2" $cells $flops $area]
write_db $::env(OUTPUT_DB)
