# New cells and the placement fences

# Put each new cell whose loads all lie in one fence into that fence, and move the other new cells in a pin
# channel to the channel's mouth. Buffers from repair and the tree join no fence, and the legalizer would push a
# cell deep in a channel out of it by hundreds of microns, often into the strip under the column.
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fences {}
  foreach group [$block getGroups] {
    if {[string match fence_* [$group getName]]} {
      foreach box [[$group getRegion] getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Give each SRAM the fence of its channel
  set macro_fence [dict create]
  set column_right 0
  set column_bottom ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column_right [expr {max($column_right, [$box xMax])}]
    set column_bottom [expr {$column_bottom eq "" ? [$box yMin] : min($column_bottom, [$box yMin])}]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {[string match fence_channel_* [$group getName]] && [$box yMin] <= $y1 + 5 * $dbu \
            && [$box yMax] >= $y0 - 5 * $dbu && [$box xMin] < $x1} {
        dict set macro_fence [$inst getName] $group
      }
    }
  }

  set adopted 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock]} continue

    # Collect the fences of the loads
    set found [dict create]
    set outside 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getBTerms]]} {
        set outside 1
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        incr loads
        set load [$other getInst]
        if {[[$load getMaster] isBlock]} {
          set group [expr {[dict exists $macro_fence [$load getName]] ? [dict get $macro_fence [$load getName]] : "NULL"}]
        } else {
          set group [$load getGroup]
        }
        if {$group eq "NULL"} {
          set outside 1
        } else {
          dict set found [$group getName] $group
        }
      }
    }
    if {$loads > 0 && !$outside && [dict size $found] == 1} {
      [lindex [dict values $found] 0] addInst $inst
      incr adopted
      continue
    }

    # Keep a repeater on a wire that leaves its channel, and move any other cell out of a channel
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {![string match fence_channel_* [$group getName]] || $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      set fed_from_channel 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && ([[$other getInst] getGroup] eq $group
                || [dict exists $macro_fence [[$other getInst] getName]]
                && [dict get $macro_fence [[$other getInst] getName]] eq $group)} {
            set fed_from_channel 1
          }
        }
      }
      if {$fed_from_channel} {
        $group addInst $inst
        incr adopted
      } else {
        $inst setLocation [expr {$x1 + 2 * $dbu}] $y
        incr moved
      }
      break
    }

    # Move a cell that lies on an SRAM to the spine beside it
    if {[$inst getGroup] eq "NULL" && $x < $column_right && $y >= $column_bottom} {
      $inst setLocation [expr {$column_right + 2 * $dbu}] $y
      incr moved
    }
  }
  puts "fences: $adopted new cells put in a channel or the spine, $moved stray cells moved out of the column"
}

# Count the cells that lie in a fence they do not belong to
proc fence_intruders {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    if {![string match fence_* [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] eq $group || [[$inst getMaster] isBlock]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] && [$inst_box yMin] >= [$box yMin] \
              && [$inst_box yMax] <= [$box yMax] && ![string match sg13g2_fill* [[$inst getMaster] getName]] \
              && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
          incr count
        }
      }
    }
  }
  puts "fences: $count cells inside a fence that they do not belong to"
  return $count
}
