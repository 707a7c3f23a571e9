# Repairs of the electrical rounds on the routed database: the count of misses, repeaters, upsizing and clock skew,
# with the rerouting procedures of flow/reroute.tcl

# Slew, capacitance and fanout misses as sign-off counts them: Liberty's and the SDC's limits, and a fanout that
# leaves antenna diodes aside. Returns {slew capacitance fanout}.
proc electrical_misses {block report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout 0
  set handle [open $report a]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > 8} {
      puts $handle "fanout [$net getName] $loads"
      incr fanout
    }
  }
  close $handle
  return [list $slew $capacitance $fanout]
}

# The scripted registers of the slice file, by name
proc scripted_registers {} {
  set scripted [dict create]
  set handle [open $::env(SLICE_FILE)]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict set scripted [lindex [split $line "\t"] 0] 1
  }
  close $handle
  return $scripted
}

# The larger sizes of a cell's kind that a repair may choose, as {drive master} pairs from the smallest
proc larger_sizes {master dont_use} {
  if {![regexp {^(sg13g2_.*_)(\d+)$} $master -> kind drive]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {[regexp "^[string map {. \\.} $kind](\\d+)\$" $candidate_name -> size] && $size > $drive
          && $candidate_name ni $dont_use} {
        lappend sizes [list $size $candidate]
      }
    }
  }
  return [lsort -integer -index 0 $sizes]
}

# Upsize the drivers of the nets that a check report names
# A repair on the extracted wires sizes its buffers from wire-load models (EST-0027, no estimated parasitics), and
# the electrical rounds of run S2 added sg13g2_buf_1 repeaters that broke setup. Here the driver of each net with a
# slew or capacitance miss is swapped for the smallest size of its kind with at least four times its drive, or the
# largest, keeping the cell's place; scripted registers, SRAMs and cells that no repair may choose are left.
# Returns the number of nets left to the repair.
proc upsize_drivers {block report dont_use} {
  set insts [cells_by_name $block]
  set scripted [scripted_registers]
  set nets [dict create]
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> inst_name pin]} continue
    if {![dict exists $insts $inst_name]} {
      error "upsize: no instance $inst_name in $report"
    }
    set iterm [[dict get $insts $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "upsize: no net on $inst_name/$pin in $report"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  close $handle
  set left 0
  set swapped 0
  dict for {name net} $nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      puts "upsize: $name has no cell driver"
      incr left
      continue
    }
    set master [[$driver getMaster] getName]
    set plain [string map {\\ {}} [$driver getName]]
    if {[dict exists $scripted $plain] || ![regexp {^sg13g2_.*_(\d+)$} $master -> drive]} {
      puts "upsize: $name is driven by $plain ($master), which keeps its size"
      incr left
      continue
    }
    set sizes [larger_sizes $master $dont_use]
    if {![llength $sizes]} {
      puts "upsize: $name is driven by $plain, and $master has no larger size"
      incr left
      continue
    }
    set chosen [lindex $sizes end 1]
    foreach entry $sizes {
      if {[lindex $entry 0] >= 4 * $drive} {
        set chosen [lindex $entry 1]
        break
      }
    }
    set pins_match 1
    foreach mterm [[$driver getMaster] getMTerms] {
      if {[$chosen findMTerm [$mterm getName]] eq "NULL"} {
        set pins_match 0
      }
    }
    if {!$pins_match} {
      puts "upsize: $name: [$chosen getName] lacks a pin of $master"
      incr left
      continue
    }
    $driver swapMaster $chosen
    puts "upsize: $name: $plain from $master to [$chosen getName]"
    incr swapped
  }
  puts "upsize: [dict size $nets] nets with misses, $swapped drivers upsized, $left left to the repair"
  return $left
}

# Delay the clock of flip-flops that still miss setup
# The repairs on the extracted wires can size but not buffer (RSZ-0075 without estimated parasitics), and in run S3
# they left paths into the estimator's selection registers, clocked 0.19 ns before their launching register, short of
# setup. Each flip-flop that misses setup gets a chain of buffers on its clock pin, one for each step of delay that it
# needs. The last buffer comes off again while the hold or removal at its other inputs, or the setup of the paths that
# it launches, falls under its margin with the mode inputs free. Returns the number of buffers left in.
proc skew_setup_misses {block setup_margin hold_margin cell step max_buffers tag} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$setup_margin - 1e-6}] -group_path_count 200 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] ne "D" || ![string match sg13g2_*df* [get_property $inst ref_name]]} {
      puts "skew: [get_full_name $pin] misses setup by [format %.3f [get_property $path slack]] ns and is no flip-flop's D"
      continue
    }
    lappend candidates [list [get_full_name $inst] [get_property $path slack]]
  }
  unset_case_analysis [get_ports $::env(MODE_PORTS)]
  set inserted 0
  set count 0
  foreach candidate $candidates {
    lassign $candidate name slack
    set inst [get_cells $name]
    set clock_iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffers [expr {min($max_buffers, int(ceil(($setup_margin - $slack) / $step)))}]
    for {set index 0} {$index < $buffers} {incr index} {
      incr count
      set clock_pin [get_pins $name/CLK]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location $location -buffer_name ${tag}_skew_$count -net_name ${tag}_skew_$count
    }
    set inputs [get_pins -of_objects $inst -filter "direction==input&&lib_pin_name!=CLK"]
    while {1} {
      set capture [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -sort_by_slack]
      set hold_slack [expr {[llength $capture] ? [get_property [lindex $capture 0] slack] : 1e9}]
      set launch [find_timing_paths -path_delay max -from $inst -group_path_count 1 -sort_by_slack]
      set launch_slack [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e9}]
      if {!$buffers || ($hold_slack >= $hold_margin && $launch_slack >= $setup_margin)} break
      set clock_net [$clock_iterm getNet]
      set buffer [[$clock_net getFirstOutput] getInst]
      set input_net [[$buffer findITerm A] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $clock_net
      incr buffers -1
    }
    puts "skew: $name missed setup by [format %.3f $slack] ns: $buffers x $cell on its clock pin, hold slack\
      [format %.3f $hold_slack] ns and launch slack [format %.3f $launch_slack] ns after them"
    incr inserted $buffers
  }
  source flow/timing.tcl
  puts "skew: [llength $candidates] flip-flops miss setup by more than the margin, $inserted buffers on their clock pins"
  return $inserted
}

# Repeaters on routed nets whose slew no size of their driver can mend
# The repairs on the extracted wires can size but not buffer (RSZ-0075 without estimated parasitics). In run S4 two
# inputs of g_buffer[3] missed their slew limit at the end of routes of 1,809 and 2,025 um, which had left the full
# channel through the 10 um gap behind the SRAM and the column's left margin, with sg13g2_buf_16 drivers; and one
# sg13g2_a221oi_1, which has no larger size, drove 522 um of wire. Here each such load gets a buffer of its own:
#  - an SRAM input with a slew miss gets a buffer in its channel, beside the pin, so that the long wire ends at a cell
#    input (limit 2.507 ns) and the SRAM pin is driven over a few microns;
#  - a net whose driver cannot grow (scripted register, no larger size, or already of the largest) and is weaker than
#    the buffer gets a buffer beside its driver, which takes every load. A driver at least as strong is left.
# No fence is left after global routing, and the legalizer takes each buffer to the nearest free site. The report's
# lines of the nets that were not buffered go to a second report, for upsize_drivers. Returns the number of buffers.

# Whether the driver of a net can take a larger size of its kind
proc driver_can_grow {driver scripted dont_use} {
  return [expr {![dict exists $scripted [string map {\\ {}} [$driver getName]]]
    && [llength [larger_sizes [[$driver getMaster] getName] $dont_use]]}]
}

proc buffer_far_loads {block report left_report cell dont_use tag} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
  set insts [cells_by_name $block]
  set scripted [scripted_registers]

  # The misses of the report, by net, and the SRAM inputs among the slew misses
  set section ""
  set sram_pins {}
  set nets [dict create]
  set lines {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    lappend lines [list $line ""]
    if {[regexp {^max (slew|capacitance)$} $line -> section]} continue
    if {![regexp {^(\S+)/([^/\s]+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> inst_name pin]} continue
    if {![dict exists $insts $inst_name]} {
      error "repeaters: no instance $inst_name in $report"
    }
    set inst [dict get $insts $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "repeaters: no net on $inst_name/$pin in $report"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
    lset lines end 1 [$net getName]
    if {$section eq "slew" && [[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend sram_pins $iterm
    }
  }
  close $handle

  set buffered [dict create]
  set count 0

  # A buffer in the channel beside each SRAM input that misses its slew
  foreach iterm $sram_pins {
    set sram [$iterm getInst]
    set box [$sram getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set reach [expr {$halo + ($::env(TIE_ROWS) + 2) * $row_height}]
    if {abs([$pin_box yMin] - [$box yMin]) < abs([$box yMax] - [$pin_box yMax])} {
      set y [expr {[$box yMin] - $reach}]
    } else {
      set y [expr {[$box yMax] + $reach}]
    }
    set net [$iterm getNet]
    set name [string map {\\ {}} "[$sram getName]/[[$iterm getMTerm] getName]"]
    set sta_pin [sta::find_pin "[$sram getName]/[[$iterm getMTerm] getName]"]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_pin eq "NULL" || $sta_net eq "NULL"} {
      error "repeaters: no timing pin $name or net [$net getName]"
    }
    incr count
    insert_buffer -buffer_cell $cell -net $sta_net -load_pins $sta_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${tag}_repeater_$count \
      -net_name ${tag}_repeater_$count
    dict set buffered [$net getName] 1
    puts "repeaters: $name missed its slew on [$net getName]: $cell at ([format %.2f [expr {double($x) / $dbu}]],\
      [format %.2f [expr {double($y) / $dbu}]])"
  }

  # A buffer beside each driver that cannot grow, for the nets left
  dict for {net_name net} $nets {
    if {[dict exists $buffered $net_name]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [driver_can_grow $driver $scripted $dont_use]} continue
    regexp {_(\d+)$} $cell -> repeater_drive
    if {[regexp {^sg13g2_.*_(\d+)$} [[$driver getMaster] getName] -> drive] && $drive >= $repeater_drive} {
      puts "repeaters: $net_name is driven by [string map {\\ {}} [$driver getName]] ([[$driver getMaster] getName]),\
        no weaker than $cell, and is left"
      continue
    }
    lassign [$driver getLocation] x y
    set sta_net [sta::find_net $net_name]
    if {$sta_net eq "NULL"} {
      error "repeaters: no timing net $net_name"
    }
    incr count
    insert_buffer -buffer_cell $cell -net $sta_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${tag}_repeater_$count \
      -net_name ${tag}_repeater_$count
    dict set buffered $net_name 1
    puts "repeaters: $net_name is driven by [string map {\\ {}} [$driver getName]] ([[$driver getMaster] getName]),\
      which cannot grow: $cell beside it"
  }
  set handle [open $left_report w]
  foreach entry $lines {
    lassign $entry line net_name
    if {$net_name eq "" || ![dict exists $buffered $net_name]} {
      puts $handle $line
    }
  }
  close $handle
  puts "repeaters: $count buffers inserted on [dict size $buffered] nets"
  return $count
}
