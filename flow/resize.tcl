# Resizing

source flow/open.tcl
source flow/timing.tcl
source flow/slices.tcl
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Buffer the mode inputs too
# buffer_ports and repair_design leave alone a net under case analysis, which would leave scan_en with a fanout of
# over 7,000, so the case analysis is lifted until the repair is done and the constraints are read again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
unset_case_analysis [get_ports $::env(MODE_PORTS)]
foreach port $::env(MODE_PORTS) {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMin] / double($dbu)}]
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name input_$port -location [list $x $y]
}

# Feed each pin channel from its mouth
# A net that reaches cells of several channels, or of a channel and elsewhere, would otherwise be buffered and routed
# straight across the SRAMs, which block Metal1 to Metal4. Each channel gets a buffer of its own beside the spine for
# such a net, unless the driver already sits in that channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams]
set column_right 0
foreach inst $srams {
  set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
}
set channel_of [dict create]
foreach inst $srams index [lsearch -all $srams *] {
  dict set channel_of [$inst getName] [expr {$index / 2}]
}
foreach group [$block getGroups] {
  if {[regexp {^fence_channel_(\d+)$} [$group getName] -> index]} {
    foreach inst [$group getInsts] {
      dict set channel_of [$inst getName] $index
    }
  }
}
set fed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads [dict create]
  set outside 0
  set clocked 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set channel [expr {[dict exists $channel_of $name] ? [dict get $channel_of $name] : ""}]
    if {[$iterm isOutputSignal]} {
      set driver $channel
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
        set clocked 1
      } elseif {$channel eq ""} {
        set outside 1
      } else {
        dict lappend loads $channel "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    set outside 1
  }
  if {$clocked || [dict size $loads] == 0 || ([dict size $loads] == 1 && !$outside)} continue
  dict for {channel pins} $loads {
    if {$channel eq $driver} continue
    set upper [lindex $srams [expr {2 * $channel}]]
    set lower [lindex $srams [expr {2 * $channel + 1}]]
    set x [expr {$column_right / double($dbu) + $::env(SPINE_OFFSET)}]
    set y [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) -load_pins [lmap pin $pins {sta::find_pin $pin}] \
      -location [list $x $y] -buffer_name channel_buffer_$fed -net_name channel_net_$fed
    incr fed
  }
}
puts "channel buffers: $fed inserted at the channel mouths"

# Put each SRAM tie cell beside its pin
# Global placement leaves many of the 1,230 ties in the spine, and their wires would then fill the channels'
# horizontal tracks. The rows next to the pin edge hold the capture registers, so the ties go beyond them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set moved 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getITermCount] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$tie getMaster] getWidth]) / 2}]
      if {[$inst getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - ($::env(TIE_ROWS) + 1) * $row_height}]
      } else {
        set y [expr {[$box yMax] + $halo + $::env(TIE_ROWS) * $row_height}]
      }
      $tie setLocation $x $y
      incr moved
    }
  }
}
puts "SRAM ties: $moved placed beside their pins"

# Move the cells under the column that serve a pin channel to the channel's mouth
# Global placement puts some of them in the strip below the column, straight under their channel, and their wires
# would then cross the SRAMs, which leave no vertical track.
set column_bottom [[[lindex $srams end] getBBox] yMin]
set channel_ranges {}
foreach {upper lower} $srams {
  lappend channel_ranges [list [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
}
proc channel_served {inst column_right channel_ranges} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $column_right} {
    return ""
  }
  foreach range $channel_ranges index [lsearch -all $channel_ranges *] {
    if {$y >= [lindex $range 0] && $y < [lindex $range 1]} {
      return $index
    }
  }
  return ""
}
set pulled 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$box xMax] >= $column_right || [$box yMin] >= $column_bottom} {
    continue
  }
  set channel ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set channel [channel_served [$other getInst] $column_right $channel_ranges]
      if {$channel ne ""} break
    }
    if {$channel ne ""} break
  }
  if {$channel ne ""} {
    lassign [lindex $channel_ranges $channel] bottom top
    $inst setLocation [expr {$column_right + round($::env(SPINE_OFFSET) * $dbu)}] [expr {($bottom + $top) / 2}]
    incr pulled
  }
}
puts "column: $pulled cells that serve a pin channel moved from under the column to its mouth"

# Pull the cells under the SRAM column towards the logic
# Global placement leaves the port buffers of the pins under the column, and some of the logic that they feed, beside
# the pins, over 400 um from any clocked cell, where no spare cell group can serve them. The left pins' buffers stop
# short of the longest unbuffered wire. The others are spread in pin order over a band near the bottom of the core,
# up to the column's edge and clear of the pins: piled at one x, they left the router no access to their pins (run
# RB1, DRT-0255), and one in the bottom row above a pin had none either (run RB2).
set die [$block getDieArea]
set left_ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] xMin] > [$die xMin]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    dict set left_ports [[$iterm getInst] getName] 1
  }
}
set pulled_ports {}
set bottom {}
set pulled 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$box yMin] >= $column_bottom \
        || [$box xMin] >= round($::env(PORT_PULL_BOTTOM) * $dbu)} continue
  if {[dict exists $left_ports [$inst getName]]} {
    $inst setLocation [expr {round($::env(PORT_PULL_LEFT) * $dbu)}] [$box yMin]
  } else {
    lappend bottom [list [$box xMin] $inst]
  }
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
    lappend pulled_ports $inst
  }
  incr pulled
}
set band_left [expr {round($::env(PORT_PULL_BOTTOM) * $dbu)}]
set band_right [expr {$column_right - round(10.0 * $dbu)}]
set rows $::env(PORT_PULL_ROWS)
set columns [expr {max(1, ([llength $bottom] + $rows - 1) / $rows)}]
set step [expr {($band_right - $band_left) / $columns}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach entry [lsort -integer -index 0 $bottom] {
  set inst [lindex $entry 1]
  $inst setLocation [expr {$band_left + ($index / $rows) * $step}] \
    [expr {[$core yMin] + ($::env(PORT_PULL_SKIP_ROWS) + $index % $rows) * $row_height}]
  incr index
}
puts "column: $pulled cells pulled from under the column towards the logic, [llength $pulled_ports] of them port buffers"

# Move the channel cells that global placement left outside their channel into it
# Global placement keeps every cell off the channels, and the detailed placer would later carry a channel cell up to
# 1,100 um into its fence, away from the buffers that the repair below gives it. Each one goes into its channel now,
# at its own x where that lies under the column, or else at the mouth.
set margin [expr {round(10.0 * $dbu)}]
set carried 0
set carried_cells {}
foreach group [$block getGroups] {
  if {![regexp {^fence_channel_(\d+)$} [$group getName] -> index]} continue
  lassign [lindex $channel_ranges $index] bottom top
  set low [expr {$bottom + $halo + $margin}]
  set high [expr {$top - $halo - $margin}]
  foreach inst [$group getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$x < $column_right && $y >= $low && $y <= $high} continue
    $inst setLocation [expr {min($x, $column_right - $margin - [$box getDX])}] [expr {min(max($y, $low), $high)}]
    lappend carried_cells $inst
    incr carried
  }
}
puts "channels: $carried channel cells carried into their channel"

# Remove the placer's buffers on the carried cells' and the pulled port buffers' nets
# Timing-driven global placement buffers the wires of a cell where it left it, so a buffer would stay behind, up to
# 1,000 um from its carried driver, and the repair below buffers both wires again.
set left_behind [dict create]
set nets {}
foreach inst [concat $carried_cells $pulled_ports] {
  foreach iterm [$inst getITerms] {
    lappend nets [$iterm getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![string match place* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[dict exists $left_behind $name]} continue
    dict set left_behind $name 1
    foreach other [$inst getITerms] {
      lappend nets [$other getNet]
    }
  }
}
if {[dict size $left_behind]} {
  remove_buffers {*}[get_cells [dict keys $left_behind]]
}
puts "channels and ports: [dict size $left_behind] placer buffers removed from the carried cells' and port buffers' nets"

# Repair slew, capacitance, fanout and long wires
# The Liberty's slew limit (2.5 ns) leaves weak drivers on long nets: in run RB3, 176 of the 190 routed clk paths
# within 0.3 ns of the worst passed a stage with a slew over 0.45 ns, up to 1.0 ns in one nand2b_2 with eight loads.
# The placement repairs work to the flow's own data slew target, which sign-off does not read.
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
restore_scripted_registers
source flow/timing.tcl
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]

# Repair setup on the placed estimate
if {$::env(REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_last_gasp
  restore_scripted_registers
}

# Connect the supplies of the new buffers
global_connect

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
puts "STAGE resize: done"
write_db $::env(OUTPUT_DB)
