# Rerouting after a repair on the routed database, shared by the repair stages

# Note every cell, its master and its place
proc note_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# The signal nets of every cell that is new, resized or moved since note_cells
proc changed_nets {block before} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

# The nets that a router report names in its markers
proc marker_nets {block report} {
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set markers [open $report]
  while {[gets $markers line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $markers
  return $nets
}

# Clear the congestion mark of every guide
# An incremental global route that ends with congestion marks the guides on overflowing edges, and the detailed
# router then refuses them all (DRT-0352) although the route was allowed to end so.
proc clear_guide_congestion {block} {
  set cleared 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      set box [$guide getBox]
      set jumper [$guide isJumper]
      set term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $term
      incr cleared
    }
  }
  return $cleared
}

# Route in detail, and once more on cleared guides if the router refuses congested ones
proc route_detail {report tag} {
  if {![catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report -verbose 1} message]} {
    return
  }
  if {![string match *DRT-0352* $message]} {
    error $message
  }
  set cleared [clear_guide_congestion [ord::get_db_block]]
  puts "$tag: the router refused congested guides, $cleared guide marks cleared, routing again"
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $report -verbose 1
}

# Take the wires off the given nets, route them again, and repair the antennas that the new routes make
proc reroute_nets {changed reports tag} {
  set block [ord::get_db_block]
  set unwired 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "$tag: [dict size $changed] nets to route again, $unwired of them unwired"
  global_route -end_incremental -allow_congestion
  global_connect
  if {[dict size $changed] > 0} {
    route_detail $reports/${tag}_drc.rpt $tag
  }
  for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set antennas [check_antennas -report_file $reports/antenna_$tag.rpt]
    set markers [marker_nets $block $reports/${tag}_drc.rpt]
    if {!$antennas && ![dict size $markers]} break

    # Add diodes, and take the wires off the nets with router markers
    puts "$tag: round $round, $antennas nets over the antenna ratio, [dict size $markers] nets with router markers"
    if {$antennas} {
      repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
      check_placement
    }
    if {[dict size $markers]} {
      global_route -start_incremental -allow_congestion
      dict for {name net} $markers {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      global_route -end_incremental -allow_congestion
    }
    global_connect
    route_detail $reports/${tag}_drc.rpt $tag
  }
  check_antennas -report_file $reports/antenna_$tag.rpt
}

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

# Fix the scripted registers again
# A repair that neither moves nor resizes a fixed register can still set it placed, as the timing repair of the eco
# stage did to 7 of them in run S2. Each scripted register that is on its site, in its orientation and of its size
# is fixed again; any other is reported, and the slice check fails on it.
proc refix_slices {block slice_file} {
  set insts [cells_by_name $block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $slice_file]
  set header [split [gets $handle] "\t"]
  set refixed 0
  set kept 0
  set off 0
  while {[gets $handle line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    set name [dict get $row instance]
    if {![dict exists $insts $name]} {
      puts "refix: $name is missing"
      incr off
      continue
    }
    set inst [dict get $insts $name]
    set wanted [list [expr {round([dict get $row x_um] * $dbu)}] [expr {round([dict get $row y_um] * $dbu)}]]
    if {[$inst getLocation] ne $wanted || [$inst getOrient] ne [dict get $row orient]
        || [[$inst getMaster] getName] ne [dict get $row master]} {
      puts "refix: $name is at [$inst getLocation] [$inst getOrient] as [[$inst getMaster] getName], scripted\
        $wanted [dict get $row orient] as [dict get $row master]"
      incr off
      continue
    }
    if {[$inst isFixed]} {
      incr kept
    } else {
      $inst setPlacementStatus FIRM
      incr refixed
    }
  }
  close $handle
  puts "refix: $kept scripted registers still fixed, $refixed fixed again, $off off their site or size"
}

# Every cell by its name without escapes
proc cells_by_name {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  return $insts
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
