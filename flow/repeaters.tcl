# Repeaters on routed nets whose slew no size of their driver can mend (with the procedures of flow/reroute.tcl)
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
