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

# The Metal4 routing blockages over the SRAM column, which the finish stage takes off
proc column_blockages {block} {
  set left ""
  set right ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
    if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
  }
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal4" || [$box xMin] < $left - $reach || [$box xMax] > $right + $reach} {
      continue
    }
    lappend found $obstruction
  }
  return $found
}

# The nets that a router report names in its markers
# A marker whose only other source is one of the column's routing blockages, on Metal4 within 0.5 um of it (a short
# inside it, or a spacing marker in the gap beside it), is against no
# layout shape: the blockage is taken off before the layout is written, and sign-off's DRC judges the wire. Such
# markers are counted in ::blockage_markers and name no net here. Any other marker names its nets.
proc marker_nets {block report} {
  set nets [dict create]
  set ::blockage_markers 0
  if {![file exists $report]} {
    return $nets
  }
  set blockages {}
  foreach obstruction [column_blockages $block] {
    set box [$obstruction getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round(0.5 * $dbu)}]
  set sources ""
  set markers [open $report]
  while {[gets $markers line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> \
            x1 y1 x2 y2 layer]} {
      continue
    }
    set names {}
    set against_blockage 0
    set other 0
    foreach source [split [string trim $sources] " "] {
      if {$source eq ""} continue
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      } elseif {$source eq "obstruction:"} {
        set against_blockage 1
      } else {
        set other 1
      }
    }
    set sources ""
    if {$against_blockage && !$other && $layer eq "Metal4"} {
      set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
        [expr {round($y2 * $dbu)}]]
      set inside 0
      foreach blockage $blockages {
        lassign $blockage bx1 by1 bx2 by2
        lassign $box mx1 my1 mx2 my2
        if {$mx1 < $bx2 + $near && $mx2 > $bx1 - $near && $my1 < $by2 + $near && $my2 > $by1 - $near} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr ::blockage_markers
        continue
      }
    }
    foreach name $names {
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

# Repair setup on the routed database
# Pin swaps and gate cloning reconnect a gate's inputs and stop on the reset trees' dont_touch nets when the gate reads
# a reset as data (run RB3, ODB-0373). Buffer removal crashed in the eco stage of run RC1 while it read a global route
# (signal 11 in stitchTrees). A net whose global route the repair cannot read (RSZ-0074 in RC1, where the routes
# reached 1 of a net's 4 pins, also after a full global route) is kept as it is, and the repair goes on.
proc repair_setup_routed {tag} {
  set kept {}
  while 1 {
    utl::teeStringBegin
    set failed [catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
      -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {RSZ-0074\][^\n]*net '([^']+)'} $log match name] || [llength $kept] >= $::env(ECO_KEPT_NETS)} {
      error "$tag: setup repair failed: $message"
    }
    set_dont_touch [get_nets $name]
    lappend kept $name
    puts "$tag: setup repair stopped on net $name, whose global route it cannot read; the net is kept as it is"
  }
  foreach name $kept {
    unset_dont_touch [get_nets $name]
  }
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
    if {$::blockage_markers} {
      puts "$tag: $::blockage_markers router markers only against the column's routing blockages, left to sign-off"
    }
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
