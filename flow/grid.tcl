# Power grid

source flow/open.tcl

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins with Metal5
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -orient {R0 MX} -halo $::env(SRAM_HALO) \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) \
  -spacing $::env(SRAM_STRAP_SPACING) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the supplies before placement
set supply_check_options -floorplanning
source flow/supply_check.tcl

puts "STAGE grid: core and SRAM grids built"
write_db $::env(OUTPUT_DB)
