# Scripted registers

# Give every scripted register its scripted size back
# Their own size is barred from the repairs (REPAIR_DONT_USE), so a repair that resizes one can only swap it for
# another size: under the data slew target, repair_design of run RB4 swapped 55 sg13g2_sdfrbpq_2 capture registers
# for sg13g2_sdfrbpq_1. Holding them dont_touch instead stops the channel buffers and any buffer before their pins
# (RSZ-3006). Each repair stage swaps them back in place, before it legalizes, so that no other cell has taken the
# room.
proc restore_scripted_registers {} {
  set db [ord::get_db]
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set handle [open $::env(SLICE_FILE)]
  set header [split [gets $handle] "\t"]
  set column [lsearch -exact $header master]
  if {$column < 0} {
    error "no master column in $::env(SLICE_FILE)"
  }
  set count 0
  set restored 0
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    if {![dict exists $insts $name]} {
      error "scripted register $name is not in the design"
    }
    set inst [dict get $insts $name]
    set master [lindex $fields $column]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
    incr count
  }
  close $handle
  puts "slices: $restored of $count scripted registers given their scripted size back"
}
