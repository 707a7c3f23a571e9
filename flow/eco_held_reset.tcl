# Held bus reset ECO on the signed-off database

source flow/corners.tcl
# Route on four threads rather than ROUTE_THREADS, so that the wires of this stage do not follow that setting
set_thread_count 4
source flow/reroute.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set edits {}
set changed [dict create]

proc fail {message} {
  error "eco_held_reset: $message"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {x y} {
  return [format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc note_edit {line} {
  lappend ::edits $line
  puts "edit: $line"
}

proc note_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}

proc find_cell {name pattern} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  if {![string match $pattern [[$inst getMaster] getName]]} {
    fail "$name is a [[$inst getMaster] getName], expected $pattern"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[plain [$inst getName]]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc expect_net {inst pin net} {
  set found [pin_net $inst $pin]
  if {$found ne $net} {
    fail "[plain [$inst getName]]/$pin is on [plain [$found getName]], expected [plain [$net getName]]"
  }
}

proc driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    fail "[plain [$net getName]] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The output net of the input buffer that is the only load of a port
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no connected port $port"
  }
  set port_loads [loads [$bterm getNet]]
  if {[llength $port_loads] != 1} {
    fail "port $port has [llength $port_loads] loads, expected its input buffer only"
  }
  set buffer [[lindex $port_loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    fail "port $port feeds [pin_name [lindex $port_loads 0]], expected a buffer"
  }
  return [pin_net $buffer X]
}

# Nets in the fan-in of a net, through cells that have no clock pin, to a given depth
proc fan_in {net depth} {
  set found [dict create [$net getName] 1]
  if {$depth == 0 || [llength [$net getBTerms]]} {
    return $found
  }
  set inst [[driver $net] getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set found [dict merge $found [fan_in [$iterm getNet] [expr {$depth - 1}]]]
    }
  }
  return $found
}

# Input pins below a net through buffers, with the buffers passed
proc tree_leaves {net} {
  set leaves {}
  set buffers {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [tree_leaves [pin_net $inst X]] below passed
      lappend leaves {*}$below
      lappend buffers {*}$passed
    } else {
      lappend leaves $iterm
    }
  }
  return [list $leaves $buffers]
}

proc add_cell {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL" || [$::block findInst $name] ne "NULL"} {
    fail "cannot add $name as $master_name"
  }
  return [odb::dbInst_create $::block $master $name]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm connect $net
  note_changed $net
  note_edit "pin [pin_name $iterm] connected to [plain [$net getName]]"
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set from [pin_net $inst $pin]
  $iterm disconnect
  $iterm connect $net
  note_changed $from
  note_changed $net
  note_edit "pin [pin_name $iterm] moved from [plain [$from getName]] to [plain [$net getName]]"
}

# Remove a cell, and return the names of the signal nets that it was on
proc remove_cell {inst reason} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [$net getName]
    note_changed $net
    $iterm disconnect
  }
  lassign [$inst getLocation] x y
  note_edit "cell removed [plain [$inst getName]] ([[$inst getMaster] getName]) at [microns $x $y], $reason"
  lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [[$inst getMaster] getWidth]]
  odb::dbInst_destroy $inst
  return $nets
}

# The cells and blockages across a row, as {x_min x_max} pairs in database units, and its fillers
proc row_cells {row} {
  set box [$row getBBox]
  set cells {}
  set fillers {}
  foreach inst $::window_cells {
    set cell_box [$inst getBBox]
    if {[$cell_box yMax] <= [$box yMin] || [$cell_box yMin] >= [$box yMax]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers $inst
    } else {
      lappend cells [list [$cell_box xMin] [$cell_box xMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} continue
    lappend cells [list [$blocked xMin] [$blocked xMax]]
  }
  return [list $cells $fillers]
}

# Place a new cell in filler sites nearest a point, taking the fillers out
# Only sites that hold fillers are free. The sites of removed cells count as taken, and are refilled later.
proc place_in_fill {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set ::window_cells {}
  foreach cell [$::block getInsts] {
    set box [$cell getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    lappend ::window_cells $cell
  }
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y - $reach || [$box yMin] > $y + $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
      continue
    }
    lassign [row_cells $row] cells fillers
    foreach removed $::removed_cells {
      lassign $removed name master removed_x removed_y orient removed_width
      if {$removed_y == [$box yMin]} {
        lappend cells [list $removed_x [expr {$removed_x + $removed_width}]]
      }
    }
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {max([$box xMin], $x - $reach)}]
    set limit [expr {min([$box xMax], $x + $reach)}]
    foreach taken [concat [lsort -integer -index 0 $cells] [list [list $limit $limit]]] {
      lassign $taken taken_min taken_max
      set low [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double(min($taken_min, $limit) - $width - $origin) / $site)) * $site}]
      if {$high >= $low} {
        set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
        set left [expr {min(max($wanted, $low), $high)}]
        set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $row $left $fillers]
        }
      }
      set start [expr {max($start, $taken_max)}]
    }
  }
  if {![llength $best]} {
    fail "no filler sites for [plain [$inst getName]] within [microns $reach $reach] of [microns $x $y]"
  }
  lassign $best distance row left fillers
  set right [expr {$left + $width}]

  # Take out the fillers under the new cell
  foreach filler $fillers {
    set box [$filler getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    lassign [$filler getLocation] filler_x filler_y
    lappend ::opened [list $filler_y [$box xMin] [$box xMax]]
    note_edit "filler removed [$filler getName] ([[$filler getMaster] getName]) at [microns $filler_x $filler_y]"
    lappend ::removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  set row_y [lindex [$row getOrigin] 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  note_edit "cell added [plain [$inst getName]] ([[$inst getMaster] getName]) at [microns $left $row_y] [$row getOrient]"
}

# Fill the opened and vacated sites that no new cell took, largest filler first
proc refill {} {
  set fill_masters {}
  foreach name $::env(FILL_CELLS) {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      fail "no filler $name"
    }
    lappend fill_masters $master
  }
  set sizes [lsort -decreasing -integer -index 1 [lmap master $fill_masters {list $master [$master getWidth]}]]
  set fill_masters [lmap size $sizes {lindex $size 0}]
  set spans $::opened
  foreach removed $::removed_cells {
    lassign $removed name master x y orient width
    lappend spans [list $y $x [expr {$x + $width}]]
  }
  set count 0
  foreach span [lsort -integer -index 1 [lsort -integer -index 0 $spans]] {
    lassign $span y low high
    set row NULL
    foreach candidate [$::block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $low && [$box xMax] >= $high} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      fail "no row under the opened sites at [microns $low $y]"
    }

    # Free runs of the span: what the new cells and earlier fillers leave
    set taken {}
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] > $y || [$box yMax] <= $y || [$box xMax] <= $low || [$box xMin] >= $high} continue
      lappend taken [list [$box xMin] [$box xMax]]
    }
    set start $low
    foreach piece [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
      lassign $piece taken_min taken_max
      set x $start
      while {$x < min($taken_min, $high)} {
        set chosen NULL
        foreach master $fill_masters {
          if {$x + [$master getWidth] <= min($taken_min, $high)} {
            set chosen $master
            break
          }
        }
        if {$chosen eq "NULL"} {
          fail "a gap of [expr {min($taken_min, $high) - $x}] units at [microns $x $y] fits no filler"
        }
        incr count
        set filler [odb::dbInst_create $::block $chosen eco1_filler_$count]
        $filler setOrient [$row getOrient]
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        lappend ::added_fillers [$filler getName]
        note_edit "filler added [$filler getName] ([$chosen getName]) at [microns $x $y]"
        incr x [$chosen getWidth]
      }
      set start [expr {max($start, $taken_max)}]
    }
  }
}

# Every routed wire, as its encoded path, by net name
proc wire_paths {} {
  set paths [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set path {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend path [$wire getOpcode $index] [$wire getData $index]
    }
    dict set paths [$net getName] $path
  }
  return $paths
}

# Check the start: reset ports and their buffers
set rst_net [port_buffer rst_n]
set preset_net [port_buffer presetn]
set test_net [port_buffer test_mode]
puts "eco: rst_n on [plain [$rst_net getName]], presetn on [plain [$preset_net getName]],\
  test_mode on [plain [$test_net getName]]"

# Check the start: synchronizer stages and the tie on the first stage's data input
set stage1 [find_cell u_core_reset_pclk.stage1_reg sg13g2_sdfrbpq_*]
set stage2 [find_cell u_core_reset_pclk.stage2_reg sg13g2_sdfrbpq_*]
expect_net $stage1 RESET_B $rst_net
expect_net $stage2 RESET_B $rst_net
expect_net $stage2 D [pin_net $stage1 Q]
set tie_net [pin_net $stage1 D]
set tie [[driver $tie_net] getInst]
if {[[$tie getMaster] getName] ne "sg13g2_tiehi" || [llength [loads $tie_net]] != 1} {
  fail "[plain [$tie_net getName]] on the first stage's D is not a tie-high of that pin alone"
}
set stage2_net [pin_net $stage2 Q]
set kept_pins {}
foreach stage [list $stage1 $stage2] {
  foreach pin {CLK SCD SCE} {
    lappend kept_pins [list $stage $pin [pin_net $stage $pin]]
  }
}

# Check the start: the old OR of the synchronized resets
# The OR is a NAND3 of the inverted terms: stage2 outside test mode, rst_n in test mode, and the APB reset.
set stage2_gates {}
foreach iterm [loads $stage2_net] {
  if {[[$iterm getMTerm] getName] ne "SCD"} {
    lappend stage2_gates $iterm
  }
}
if {[llength $stage2_gates] != 1 || ![string match sg13g2_nand2b_* [[[[lindex $stage2_gates 0] getInst] getMaster] getName]]
    || [[[lindex $stage2_gates 0] getMTerm] getName] ne "B"} {
  fail "stage2's output feeds [lmap iterm $stage2_gates {pin_name $iterm}] besides the scan chain, expected one NAND2B's B"
}
set stage2_gate [[lindex $stage2_gates 0] getInst]
expect_net $stage2_gate A_N $test_net
set gate_net [pin_net $stage2_gate Y]
set gate_loads [loads $gate_net]
if {[llength $gate_loads] != 1 || ![string match sg13g2_nand3_* [[[[lindex $gate_loads 0] getInst] getMaster] getName]]} {
  fail "[plain [$gate_net getName]] feeds [lmap iterm $gate_loads {pin_name $iterm}], expected one NAND3"
}
set old_or [[lindex $gate_loads 0] getInst]
set held_net [pin_net $old_or Y]
set rst_term ""
set apb_term ""
foreach pin {A B C} {
  set net [pin_net $old_or $pin]
  if {$net eq $gate_net} continue
  if {[llength [loads $net]] < 2} {
    fail "[plain [$net getName]] on [plain [$old_or getName]]/$pin has no load but the old OR"
  }
  set inputs {}
  foreach iterm [[[driver $net] getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  set terms [fan_in $net 3]
  if {[lsort $inputs] eq [lsort [list $rst_net $test_net]]} {
    set rst_term $net
  } elseif {[dict exists $terms [$preset_net getName]] && [dict exists $terms u_apb_reset.stage2]} {
    set apb_term $net
  }
}
if {$rst_term eq "" || $apb_term eq ""} {
  fail "the old OR [plain [$old_or getName]] lacks the rst_n term or the APB reset term"
}
puts "eco: old OR [plain [$old_or getName]] ([[$old_or getMaster] getName]) drives [plain [$held_net getName]],\
  stage2 term [plain [$stage2_gate getName]], rst_n term [plain [$rst_term getName]],\
  APB term [plain [$apb_term getName]]"

# Check the start: the held bus reset tree
lassign [tree_leaves $held_net] leaves buffers
set held_pins 0
set others {}
foreach iterm $leaves {
  if {[[$iterm getMTerm] getName] eq "RESET_B" && [string match {u_apb_regs.held_bus*_reg} [plain [[$iterm getInst] getName]]]} {
    incr held_pins
  } else {
    lappend others $iterm
  }
}
if {$held_pins != 84 || [llength $others] != 1
    || ![string match *u_gate_held* [[pin_net [[lindex $others 0] getInst] Y] getName]]} {
  fail "the tree of [plain [$held_net getName]] reaches $held_pins held bus reset pins and\
    [lmap iterm $others {pin_name $iterm}], expected 84 and the held clock gate's enable"
}
set held_loads [llength [loads $held_net]]
puts "eco: [plain [$held_net getName]] has $held_loads loads, [llength $buffers] tree buffers,\
  $held_pins held bus reset pins and [pin_name [lindex $others 0]]"

# Note the start
set start_cells [note_cells $block]
set removed_cells {}
set removed_fillers {}
set added_fillers {}
set opened {}

# Start the incremental route before any edit, so that it follows every changed net
global_route -start_incremental -allow_congestion

# Add the OR of the two reset ports
set either_net [odb::dbNet_create $block u_core_reset_pclk.eco1_either_n]
note_edit "net added [$either_net getName]"
set either_or [add_cell sg13g2_or2_1 u_core_reset_pclk.eco1_or]
connect_pin $either_or A $rst_net
connect_pin $either_or B $preset_net
connect_pin $either_or X $either_net

# Feed the first stage from the OR, and tie both stages' resets inactive
move_pin $stage1 D $either_net
move_pin $stage1 RESET_B $tie_net
move_pin $stage2 RESET_B $tie_net

# Add the test-mode bypass
set bypass [add_cell sg13g2_mux2_1 u_core_reset_pclk.eco1_bypass]
connect_pin $bypass S $test_net
connect_pin $bypass A0 $stage2_net
connect_pin $bypass A1 $either_net

# Move the held bus reset tree to the bypass
set old_or_name [plain [$old_or getName]]
set old_or_box [$old_or getBBox]
set old_or_x [expr {([$old_or_box xMin] + [$old_or_box xMax]) / 2}]
set old_or_y [expr {([$old_or_box yMin] + [$old_or_box yMax]) / 2}]
set or_output [$old_or findITerm Y]
$or_output disconnect
note_edit "pin $old_or_name/Y disconnected from [plain [$held_net getName]]"
connect_pin $bypass X $held_net

# Remove the old OR and every gate left without loads
set stage2_gate_name [plain [$stage2_gate getName]]
set swept {}
set nets [remove_cell $old_or "the old OR of the synchronized resets"]
while {[llength $nets]} {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]]} continue
  set inst [[driver $net] getInst]
  if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  lappend swept [plain [$inst getName]]
  lappend nets {*}[remove_cell $inst "left without loads"]
  dict unset changed [$net getName]
  note_edit "net removed [plain [$net getName]]"
  odb::dbNet_destroy $net
}
if {$swept ne [list $stage2_gate_name]} {
  fail "the sweep removed {$swept}, expected only $stage2_gate_name"
}

# Place the bypass beside the old OR, and the OR beside the first stage's data input
set reach [expr {60 * $dbu}]
place_in_fill $bypass $old_or_x $old_or_y $reach
set data_pin [[$stage1 findITerm D] getBBox]
place_in_fill $either_or [expr {([$data_pin xMin] + [$data_pin xMax]) / 2}] \
  [expr {([$data_pin yMin] + [$data_pin yMax]) / 2}] $reach

# Refill the opened and vacated sites, and check every placement
refill
check_placement -verbose
global_connect
foreach inst [list $either_or $bypass] {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL" || [[[$inst findITerm $pin] getNet] getName] ne $pin} {
      fail "[plain [$inst getName]]/$pin is not on $pin after global_connect"
    }
  }
}

# Check the new structure
expect_net $stage1 D $either_net
expect_net $stage1 RESET_B $tie_net
expect_net $stage2 RESET_B $tie_net
expect_net $either_or A $rst_net
expect_net $either_or B $preset_net
expect_net $bypass S $test_net
expect_net $bypass A0 $stage2_net
expect_net $bypass A1 $either_net
if {[driver $held_net] ne [$bypass findITerm X] || [llength [loads $held_net]] != $held_loads} {
  fail "[plain [$held_net getName]] is not the bypass output with its $held_loads loads"
}
if {[driver $either_net] ne [$either_or findITerm X] || [driver $tie_net] ne [$tie findITerm L_HI]} {
  fail "the OR output or the tie-high has another driver"
}
foreach kept $kept_pins {
  lassign $kept stage pin net
  expect_net $stage $pin $net
}

# Take the wires off the changed nets, and route them again
set start_wires [wire_paths]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again: [lsort [lmap name [dict keys $changed] {plain $name}]]"
global_route -end_incremental -allow_congestion
route_detail $reports/eco_edit_drc.rpt eco_edit
set markers [marker_nets $block $reports/eco_edit_drc.rpt]
if {[file size $reports/eco_edit_drc.rpt] || [dict size $markers]} {
  fail "the router left markers on [lsort [dict keys $markers]], see $reports/eco_edit_drc.rpt"
}

# Find every net that the router changed, the changed nets and any neighbour it moved
set rerouted {}
dict for {name path} [wire_paths] {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $path} {
    lappend rerouted $name
  }
}
dict for {name path} $start_wires {
  if {[$block findNet $name] eq "NULL"} {
    lappend rerouted $name
  }
}
foreach name [dict keys $changed] {
  if {$name ni $rerouted} {
    fail "changed net [plain $name] has no new wire"
  }
}
foreach name [lsort $rerouted] {
  set neighbour [expr {[dict exists $changed $name] || [$block findNet $name] eq "NULL" ? "" : ", a neighbour"}]
  note_edit "net rerouted [plain $name]$neighbour"
}

# Check the antenna rule on every rerouted net
set antennas 0
foreach name $rerouted {
  if {[$block findNet $name] eq "NULL"} continue
  set violations [check_antennas -net $name]
  if {$violations} {
    puts "eco: $name breaks the antenna rule"
    incr antennas
  }
}
if {$antennas} {
  fail "$antennas rerouted nets break the antenna rule"
}
puts "eco: [llength $rerouted] nets rerouted, no router marker, no antenna violation"

# Check that no start cell moved or changed size
set moved 0
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[plain $name] ni [concat [lmap removed $removed_cells {plain [lindex $removed 0]}] $removed_fillers]} {
      fail "$name is gone"
    }
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
    puts "eco: $name moved or resized, [[$inst getMaster] getName] at [$inst getLocation], was $cell"
    incr moved
  }
}
if {$moved} {
  fail "$moved start cells moved or changed size"
}

# Write the database and the DEF before any extraction, which would drop the router's patches
write_def $::env(OUTPUT_DEF)
write_db $::env(OUTPUT_DB)

# Read the extracted wires and the constraints
foreach {corner path} [extract_corners edit] {
  read_spef -corner $corner $path
}
set ::clock_tree_built 1
source flow/timing.tcl

# Report the changed paths
puts "eco: ports to the first stage"
report_checks -path_delay max -through [get_nets [$either_net getName]] -to [get_pins u_core_reset_pclk.stage1_reg/D] \
  -format end
puts "eco: second stage to the held bus"
report_checks -path_delay min_max -from [get_pins u_core_reset_pclk.stage2_reg/CLK] -through [get_nets [$held_net getName]] \
  -format end

# Check slew, capacitance and fanout on the rerouted nets with the mode inputs free
# Each net's report must name at least one pin, and a line in any other layout fails the check.
unset_case_analysis [get_ports $::env(MODE_PORTS)]
set report $reports/eco_edit_electrical.txt
set summary [open $report w]
set misses 0
foreach name [lsort $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL"} {
    fail "no timing net [plain $name]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -net $sta_net -max_count 1000 -digits 3 > $report.net
  set handle [open $report.net]
  set text [read $handle]
  close $handle
  file delete $report.net
  puts $summary "net [plain $name]\n$text"
  set checked 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max (slew|capacitance|fanout)$|^Pin\s+Limit\s+\S+\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack state]} {
      fail "unread line in the electrical check of [plain $name]: $line"
    }
    incr checked [string match */* $pin]
    if {$state ne "MET"} {
      puts "eco: $pin misses its limit $limit with $value"
      incr misses
    }
  }
  set fanout 0
  foreach iterm [loads $net] {
    incr fanout [expr {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
  }
  if {!$checked || $fanout > 8} {
    puts "eco: [plain $name] has $checked checked pins and a fanout of $fanout"
    incr misses
  }
}
close $summary
if {$misses} {
  file delete $::env(OUTPUT_DB) $::env(OUTPUT_DEF)
  fail "$misses slew, capacitance or fanout misses on the rerouted nets"
}

# Write the list of edits
set handle [open $reports/eco_edits.txt w]
puts $handle [join $edits "\n"]
close $handle
set added [llength [lsearch -all $edits "cell added *"]]
puts "STAGE eco_edit: $added cells added, [llength $removed_cells] removed, [llength $removed_fillers] fillers taken out\
  and [llength $added_fillers] put in, [llength [lsearch -all $edits "pin *"]] pin edits, [llength $rerouted] nets\
  rerouted, see $reports/eco_edits.txt"
