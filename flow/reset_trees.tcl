# Reset trees

source flow/open.tcl
source flow/timing.tcl
source flow/fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "reset trees: no instance $name"
  }
  return $inst
}

# Find the gate behind a synchronizer's last stage, past any buffers and the scan chain
proc gate_after {name} {
  set net [output_net [find_inst $name]]
  while {1} {
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend gates [$iterm getInst]
      }
    }
    if {[llength $gates] != 1} {
      error "reset trees: $name drives [llength $gates] gates, expected its bypass multiplexer alone"
    }
    set gate [lindex $gates 0]
    if {![is_buffer $gate]} {
      return $gate
    }
    set net [output_net $gate]
  }
}

# Find the gate that drives a register's reset pin, past any buffers
proc gate_before {name pin} {
  set net [[find_inst $name] findITerm $pin]
  set net [$net getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "reset trees: the reset of $name has no driving cell"
    }
    set gate [$driver getInst]
    if {![is_buffer $gate]} {
      return $gate
    }
    set net [[$gate findITerm A] getNet]
  }
}

# Tell whether a buffer of a region may not stand at a point: on an SRAM with its halo, in a placement blockage
# or in another region's pin channel
proc blocked {x y home} {
  global obstacles channels
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  expr {[region $x $y] ne $home}
}
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Split the sinks in two by the longer side of their box, down to the leaf depth
proc bisect {sinks depth leaf_depth} {
  if {$depth == $leaf_depth || [llength $sinks] < 2} {
    return [list leaf $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  list node [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth + 1}] $leaf_depth] \
    [bisect [lrange $sorted $half end] [expr {$depth + 1}] $leaf_depth]
}

# Count the splits that cut a number of loads into groups of at most the fanout
proc split_depth {count} {
  global fanout
  if {$count <= $fanout} {
    return 0
  }
  expr {int(ceil(log($count / double($fanout)) / log(2) - 1e-9))}
}

# List the groups at the bottom of a split tree
proc leaf_groups {node} {
  if {[lindex $node 0] eq "leaf"} {
    return [list [lindex $node 1]]
  }
  concat [leaf_groups [lindex $node 1]] [leaf_groups [lindex $node 2]]
}

# Tell which pin channel a point lies in, if any
proc region {x y} {
  global channels
  dict for {name boxes} $channels {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return $name
      }
    }
  }
  return logic
}

# Put a buffer at the centre of its loads and connect them to it
proc add_buffer {tree level master_name loads home {spot {}}} {
  global block buffers
  set index [llength [dict get $buffers $tree]]
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {[llength $spot]} {
    lassign $spot x y
  }

  # Take the nearest load's place where the centre falls on an SRAM or outside the L
  # The loads of a trunk buffer can lie on both sides of the notch or of an SRAM, and the legalizer would carry a
  # buffer from there by over 1,000 um.
  if {[blocked $x $y $home]} {
    set best ""
    set spot [lrange [lindex $loads 0] 1 2]
    foreach load $loads {
      set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
      if {[blocked [lindex $load 1] [lindex $load 2] $home]} continue
      if {$best eq "" || $distance < $best} {
        set best $distance
        set spot [lrange $load 1 2]
      }
    }
    lassign $spot x y
  }
  set master [[ord::get_db] findMaster $master_name]
  set name reset_${tree}_l${level}_$index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  if {$home ne "logic"} {
    [$block findGroup $home] addInst $inst
  }
  dict lappend buffers $tree $inst
  list [$inst findITerm A] $x $y
}

# Give a subtree its buffers at the buffered depths, and return the loads that its parent drives
proc grow {tree node depth levels masters home} {
  if {[lindex $node 0] eq "leaf"} {
    set loads [lindex $node 1]
  } else {
    set loads [concat [grow $tree [lindex $node 1] [expr {$depth + 1}] $levels $masters $home] \
                 [grow $tree [lindex $node 2] [expr {$depth + 1}] $levels $masters $home]]
  }
  set level [lsearch -exact $levels $depth]
  if {$level < 0} {
    return $loads
  }
  # Put the top of a pin channel's subtree in the channel's mouth, where the wire from the root enters
  set spot {}
  if {$depth == 0 && $home ne "logic"} {
    global channels dbu
    lassign [lindex [dict get $channels $home] 0] x0 y0 x1 y1
    set spot [list [expr {$x1 - 10 * $dbu}] [expr {($y0 + $y1) / 2}]]
  }
  list [add_buffer $tree [expr {$level + 1}] [lindex $masters $level] $loads $home $spot]
}

# Read the pin channels' fences
set channels [dict create]
foreach group [$block getGroups] {
  if {[string match fence_channel_* [$group getName]]} {
    foreach box [[$group getRegion] getBoundaries] {
      dict lappend channels [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[dict size $channels] != 3} {
  error "reset trees: found [dict size $channels] pin channel fences, expected 3"
}

# Find the three reset roots
# The core reset leaves its synchronizer through the test-mode bypass. The APB and held bus resets are found from
# one of their registers, because synthesis builds the held bus synchronizer's bypass, and the AND that takes the
# APB reset from both synchronizers, from several gates.
set roots [dict create]
dict set roots core [gate_after u_core_reset.stage2_reg]
dict set roots apb [gate_before {u_apb_regs.apb_pready_reg} RESET_B]
dict set roots held [gate_before {u_apb_regs.held_bus\[0\]_reg} RESET_B]
set fanout $::env(RESET_TREE_FANOUT)
set buffers [dict create]

foreach tree {core apb held} {
  set driver [dict get $roots $tree]
  set root [output_net $driver]

  # Collect the sinks behind the buffers of earlier repairs, and remove those buffers
  set sinks {}
  set removed {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend removed $inst
        lappend pending [output_net $inst]
      } else {
        lassign [centre $inst] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  foreach iterm [lmap sink $sinks {lindex $sink 0}] {
    $iterm disconnect
  }
  foreach inst $removed {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Cut the sinks of each pin channel and of the other logic into leaves of at most the fanout
  # A leaf that spanned an SRAM would be legalized at the channel mouth, with its wires running the length of
  # the channel.
  dict set buffers $tree {}
  set regions [dict create]
  foreach sink $sinks {
    dict lappend regions [region [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set region_leaves [dict create]
  dict for {name members} $regions {
    foreach group [leaf_groups [bisect $members 0 [split_depth [llength $members]]]] {
      dict lappend region_leaves $name [add_buffer $tree leaf $::env(RESET_LEAF_BUFFER) $group $name]
    }
  }
  set leaves [concat {*}[dict values $region_leaves]]

  # Group each region's leaves by every third split from the bottom up
  # A split halves the leaves, so three splits give a buffer its fanout of eight. Every region gets as many trunk
  # levels as the largest one, so every sink sits below the same number of buffers, and a trunk buffer never
  # drives into two pin channels. The trunk buffers are taken from the bottom of their list.
  set region_levels [dict create]
  set most 0
  dict for {name members} $regions {
    set depth [split_depth [llength [dict get $region_leaves $name]]]
    set levels {}
    for {} {$depth > 0} {incr depth -3} {
      set levels [linsert $levels 0 $depth]
    }
    dict set region_levels $name $levels
    set most [expr {max($most, [llength $levels])}]
  }
  set tops {}
  dict for {name levels} $region_levels {
    set depth [split_depth [llength [dict get $region_leaves $name]]]
    while {[llength $levels] < $most} {
      set free [lmap candidate [lsearch -all [lrepeat [expr {$depth + 1}] x] x] {
        expr {$candidate in $levels ? [continue] : $candidate}
      }]
      if {![llength $free]} {
        error "reset trees: region $name of tree $tree has too few leaves for $most trunk levels"
      }
      set levels [lsort -integer [linsert $levels 0 [lindex $free 0]]]
    }
    set masters {}
    set trunk $::env(RESET_TRUNK_BUFFERS)
    foreach level $levels {
      set from_bottom [expr {[llength $levels] - [llength $masters]}]
      lappend masters [lindex $trunk [expr {max(0, [llength $trunk] - $from_bottom)}]]
    }
    set tops [concat $tops [grow $tree [bisect [dict get $region_leaves $name] 0 $depth] 0 $levels $masters $name]]
  }
  # Put the root at the centre of the sinks
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set centre [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  set top [add_buffer $tree 0 $::env(RESET_ROOT_BUFFER) $tops logic $centre]
  [lindex $top 0] connect $root

  # Place the core synchronizer at the root of its tree
  # Beside the rst_n pin its tree would start with a wire across the block. The wire from the pin to the
  # synchronizer is an asynchronous assertion path, so it is the one that may be long.
  lassign [centre [lindex [dict get $buffers $tree] end]] x y
  if {$tree eq "core"} {
    foreach inst [list $driver [find_inst u_core_reset.stage1_reg] [find_inst u_core_reset.stage2_reg]] {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
  }
  puts [format "reset tree %s: %d sinks from %s (%s), %d repair buffers removed, %d leaves (%s), %d trunk levels, %d buffers" \
    $tree [llength $sinks] [$driver getName] [[$driver getMaster] getName] [llength $removed] [llength $leaves] \
    [join [lmap {name members} $regions {format "%s %d" $name [llength $members]}] ", "] $most \
    [llength [dict get $buffers $tree]]]
}

# Legalize
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_connect
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
fence_intruders
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 100} {
    puts [format "reset trees: legalization moved %s (%s) by %.0f um" [$inst getName] [[$inst getMaster] getName] $moved]
  }
}

# Size the buffers up where a load's slew is over the target on the placement estimate
proc worst_load_slew {inst} {
  set worst 0
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set ladder $::env(RESET_SIZE_LADDER)
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  dict for {tree insts} $buffers {
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set step [lsearch -exact $ladder $master]
      if {$step < 0 || $step == [llength $ladder] - 1} continue
      if {[worst_load_slew $inst] > $::env(RESET_SLEW_TARGET)} {
        replace_cell [$inst getName] [lindex $ladder [expr {$step + 1}]]
        incr resized
      }
    }
  }
  puts "reset trees: round $round, $resized buffers sized up"
  if {!$resized} break
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  check_placement -verbose
}

# Report each tree on the placement estimate
estimate_parasitics -placement
dict for {tree insts} $buffers {
  set masters [dict create]
  set worst 0
  set sink_slew 0
  set sink_slack ""
  foreach inst $insts {
    dict incr masters [[$inst getMaster] getName]
    set worst [expr {max($worst, [worst_load_slew $inst])}]
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal] || [string match reset_* [[$iterm getInst] getName]]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sink_slew [expr {max($sink_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set slack [get_property $pin slack_max]
      if {$sink_slack eq "" || $slack < $sink_slack} {
        set sink_slack $slack
      }
    }
  }
  puts [format "reset tree %s: %s, worst slew %.3f ns at a buffer's load and %.3f ns at a sink, worst sink slack %.3f ns" \
    $tree [join [lmap {master count} $masters {list $count $master}] ", "] $worst $sink_slew $sink_slack]
}

# Keep the trees through the later repairs
foreach inst [concat {*}[dict values $buffers]] {
  $inst setDoNotTouch 1
  [output_net $inst] setDoNotTouch 1
}
foreach tree {core apb held} {
  [output_net [dict get $roots $tree]] setDoNotTouch 1
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
puts "STAGE reset_trees: done"
write_db $::env(OUTPUT_DB)
