# Hand-off views

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_db $::env(INPUT_DB)

  # Write the abstract
  write_abstract_lef -bloat_factor $::env(VIEWS_LEF_BLOAT) $views/$design.lef

  # Write the netlists
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
  puts "views: abstract and netlists written"

} elseif {[regexp {^constraints_(func|shift)$} $view -> mode]} {
  # Read all three corners, so that each port budget refers to the register nearest the mean clock arrival at
  # every corner. The register is chosen once here and named in the written file.
  define_corners slow typ fast
  set libraries [dict create slow {CELL_LIB SRAM_LIB} typ {CELL_LIB_TYP SRAM_LIB_TYP} fast {CELL_LIB_FAST SRAM_LIB_FAST}]
  dict for {corner names} $libraries {
    foreach name $names {
      read_liberty -corner $corner $::env($name)
    }
  }
  read_db $::env(INPUT_DB)
  foreach corner [dict keys $libraries] {
    read_spef -corner $corner $views/${design}_$corner.spef
  }

  # Read the project constraints in one mode
  set ::env(SDC_MODE) $mode
  set ::clock_tree_built 1
  source flow/timing.tcl

  # Write them out with every helper call resolved
  write_sdc -no_timestamp $views/${design}_$mode.written.sdc
  puts "views: $mode constraints written"

} elseif {$view eq "readback"} {
  # Read the models back
  foreach corner {slow typ fast} {
    foreach side {max min} {
      set library ${design}_${corner}_$side
      read_liberty $views/$library.lib
      set bits 0
      foreach port [get_lib_pins $library/$design/*] {
        if {![$port is_bus]} { incr bits }
      }
      if {!$bits} {
        error "$library.lib has no ports on $design"
      }
      puts "views: $library.lib reads back with $bits ports"
    }
  }

} else {
  error "unknown view $view"
}
