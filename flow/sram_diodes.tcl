# Diodes at the SRAMs' edges

# Put a diode beside each SRAM input and beside each gate that an SRAM output drives, unless a diode on the same net
# already lies within reach. check_antennas cannot judge these nets, because the SRAM's LEF leaves out much of the
# metal and gates inside it, and any new route can move a fault to another net. At an SRAM input, a driver within
# reach (a tie cell or a buffer beside the pin) protects the pin as a diode would. Each new diode is placed in the
# row just outside the pin edge, or on the gate's own place, and must be legalized afterwards. Returns the number of
# diodes added.
proc protect_sram_edges {block diode_name sram_name halo reach tag} {
  set db [ord::get_db]
  set diode [$db findMaster $diode_name]
  if {$diode eq "NULL"} {
    error "$tag: no master $diode_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set width [$diode getWidth]
  set height [$diode getHeight]

  # List the places to protect, each a net and a point
  set targets {}
  set srams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_name} continue
    incr srams
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$inst getOrient] eq "R0"} {
          set y [expr {[$box yMin] - $halo - $height / 2}]
        } else {
          set y [expr {[$box yMax] + $halo + $height / 2}]
        }
        lappend targets [list $net $x $y 1]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $diode_name} {
            continue
          }
          set place [$gate getBBox]
          lappend targets [list $net [expr {([$place xMin] + [$place xMax]) / 2}] \
            [expr {([$place yMin] + [$place yMax]) / 2}] 0]
        }
      }
    }
  }

  # Add a diode where none lies within reach
  set added 0
  set kept 0
  set serial 0
  foreach target $targets {
    lassign $target net x y driver_counts
    set covered 0
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set is_diode [expr {[[$other getMaster] getName] eq $diode_name}]
      set is_driver [expr {$driver_counts && [$iterm isOutputSignal] && ![[$other getMaster] isBlock]}]
      if {!$is_diode && !$is_driver} continue
      set place [$other getBBox]
      set dx [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x)}]
      set dy [expr {abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
      if {$dx + $dy <= $reach} {
        set covered 1
        break
      }
    }
    if {$covered} {
      incr kept
      continue
    }
    while {[$block findInst sram_diode_$serial] ne "NULL"} {
      incr serial
    }
    set inst [odb::dbInst_create $block $diode sram_diode_$serial]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    incr added
  }
  puts "$tag: [llength $targets] places at the edges of $srams SRAMs, $kept with a diode within reach,\
    $added diodes added"
  return $added
}
