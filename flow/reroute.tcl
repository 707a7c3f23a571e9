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

# Take the wires off the given nets, route them again, and repair the antennas that the new routes make
proc reroute_nets {changed reports tag} {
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
    detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/${tag}_drc.rpt -verbose 1
  }
  for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas -report_file $reports/antenna_$tag.rpt]} break
    # Keep the router's congestion allowance for the diodes' own global route
    # The incremental route above can end with congestion, and repair_antennas routes the diodes without the
    # allowance, after which the detailed router refused the guides (DRT-0352) in the first run of this stage.
    grt::set_allow_congestion 1
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
    global_connect
    if {[catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/${tag}_drc.rpt \
                  -verbose 1} message]} {
      puts "$tag: detailed route stopped ($message), routing the diodes' guides again with congestion allowed"
      global_route -start_incremental -allow_congestion
      global_route -end_incremental -allow_congestion
      detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/${tag}_drc.rpt -verbose 1
    }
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
