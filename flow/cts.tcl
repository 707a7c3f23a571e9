# Clock tree and timing repair

source flow/corners.tcl
source flow/timing.tcl
source flow/fences.tcl
source flow/slices.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree
# The tree builder ignores a latency set on a pin and would balance the SRAMs with the flip-flops, so their clock
# pins are hung on an earlier tree net once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $srams]
foreach inst $srams {
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
  }
}

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Split the tree nets that drive more than eight pins
# The tree builder keeps the fanout limit at the leaves only, and the first level below a clock gate came out
# with 16 loads. The loads are cut by position into groups of at most eight, each behind a buffer of its own.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    insert_buffer -load_pins [lmap load $group {sta::find_pin [lindex $load 2]}] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_net_$split
    set first [lindex $group 0 2]
    set slash [string last / $first]
    set iterm [[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
    [$iterm getNet] setSigType CLOCK
    incr split
  }
}
puts "clock tree: $split buffers added where a tree net drove more than $::env(CTS_CLUSTER_SIZE) pins"
estimate_parasitics -placement

# Hang each SRAM pair on a buffer of its own in the pair's channel
set column_right 0
foreach inst $srams {
  set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
}
set pairs {}
foreach {upper lower} $srams {
  set pins {}
  set x 0
  set y 0
  foreach inst [list $upper $lower] {
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 8}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 8}]
      lappend pins $iterm
    }
  }
  set index [llength $pairs]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_buf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend pairs [list $buffer $x $y [lindex $pins 0] [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
}

# Find the nets of the tree above any clock gate, with their arrival at the slow corner
proc tree_taps {root} {
  sta::worst_slack_cmd max
  set taps {}
  set pending [list [[[ord::get_db_block] findBTerm $root] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sram_clock_buf_* [$inst getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
    if {$driver eq "" || $loads >= 8} continue
    set inst [$driver getInst]
    set pin [sta::find_pin "[$inst getName]/X"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y [dict get $times $root slow]]
  }
  return $taps
}

# Mean arrival of the SRAM clock pins and of the flip-flops
proc arrivals {clock} {
  set flops [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
  set srams {}
  foreach {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[[[$pin instance] cell] name] eq $::env(SRAM_MASTER)} {
      lappend srams [dict get $corners slow]
    }
  }
  return [list $flops $srams]
}

# Choose the tap whose arrival, plus the delay seen from it so far, lands closest to the target, and pay for
# distance from the pair's buffer. A tap must lie in the spine or in the pair's own channel, since a wire to
# another channel would have to cross an SRAM.
set advance [expr {$::env(SRAM_CLOCK_ADVANCE) * 1e-9}]
set delays [lrepeat [llength $pairs] [expr {$::env(SRAM_TAP_DELAY) * 1e-9}]]
for {set round 0} {$round < 3} {incr round} {
  set taps [tree_taps clk]
  set target [expr {[lindex [arrivals clk] 0] - $advance}]
  set chosen {}
  foreach pair $pairs delay $delays {
    lassign $pair buffer x y pin bottom top
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      if {$tap_x < $column_right && ($tap_y < $bottom || $tap_y > $top)} continue
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $delay - $target) + $distance * 2e-13}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival]
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 1]
    lappend chosen [lindex $best 2]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delays {}
  set report {}
  foreach pair $pairs tap $chosen {
    set pin [sta::find_pin "[[[lindex $pair 3] getInst] getName]/A_CLK"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    lappend delays [expr {$arrival - $tap}]
    lappend report [format %.3f [expr {($target + $advance - $arrival) * 1e9}]]
  }
  puts "sram clocks, round $round: advance per pair $report ns, wanted $::env(SRAM_CLOCK_ADVANCE) ns"
}

# Time the built tree with the SDC read again
set ::clock_tree_built 1
source flow/timing.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold at both corners
# The mode inputs are freed from case analysis for the slew repair, as in the resize stage, so that the scan enable
# tree is repaired too.
# The data slew target of the resize stage holds here too.
unset_case_analysis [get_ports $::env(MODE_PORTS)]
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
source flow/timing.tcl
set_max_transition $::env(REPAIR_MAX_TRANSITION) [current_design]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_last_gasp
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
restore_scripted_registers

# Legalize the new cells
fence_new_cells
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
fence_intruders
global_connect

# Report the result
estimate_parasitics -placement
lassign [arrivals clk] flops srams
set sram_mean [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]
puts [format "sram clocks: %.3f ns before the flip-flops at the slow corner" [expr {($flops - $sram_mean) * 1e9}]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
puts "STAGE cts: done"
write_db $::env(OUTPUT_DB)
