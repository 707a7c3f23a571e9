# Reset tree report

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_liberty $::env(RESET_CELL_LIB)
read_liberty $::env(RESET_SRAM_LIB)
set ::clock_tree_built 1
source flow/timing.tcl
set corner $::env(CORNER)
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  puts "reading $::env(RESET_SPEF)"
  read_spef $::env(RESET_SPEF)
  set parasitics "extracted ([file tail $::env(RESET_SPEF)])"
} else {
  set_wire_rc -signal -resistance [lindex $::env(WIRE_RC_SIGNAL) 0] -capacitance [lindex $::env(WIRE_RC_SIGNAL) 1]
  set_wire_rc -clock -resistance [lindex $::env(WIRE_RC_CLOCK) 0] -capacitance [lindex $::env(WIRE_RC_CLOCK) 1]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reset report: [$inst getName] has no output"
}

# Load a leaf far beyond its fanout, as a damaged tree that the report must fail
if {[info exists ::env(RESET_REPORT_DAMAGE)] && $::env(RESET_REPORT_DAMAGE)} {
  set leaf ""
  foreach inst [$block getInsts] {
    if {[string match reset_core_lleaf_* [$inst getName]]} {
      set leaf $inst
      break
    }
  }
  if {$leaf eq ""} {
    error "reset report: no core reset leaf to damage"
  }
  set net [[output_iterm $leaf] getNet]
  set_load 1.5 [get_nets [$net getName]]
  puts "damage: 1.5 pF on [$net getName], the net of [$leaf getName]"
}

# Measure each tree from its root net to its sinks
set report [open $::env(REPORT) w]
puts $report "Reset trees of [file tail $::env(INPUT_DB)], corner $corner, $parasitics"
puts $report ""
puts $report [format "%-5s %6s %6s %8s %10s %10s %10s %10s %10s %10s" tree sinks resets buffers "min ns" "max ns" \
  "spread ns" "slew ns" "recovery" "removal"]
set failures {}
foreach tree {core apb held} {
  set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] reset_${tree}_l0_*]
  if {[llength $roots] != 1} {
    error "reset report: found [llength $roots] root buffers of the $tree reset tree, expected one"
  }
  set root [$block findInst [lindex $roots 0]]
  set root_net [[$root findITerm A] getNet]
  set driver [$root_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "reset report: the root net of the $tree reset tree has no driver"
  }
  set start [get_property [pin_of $driver] arrival_max_rise]

  # Walk the tree's buffers down to the sinks
  set sinks {}
  set buffers 0
  set pending [list $root]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr buffers
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match reset_${tree}_* [[$iterm getInst] getName]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks [pin_of $iterm]

        # Catch a buffer that a later repair put into the tree
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          lappend failures "$tree tree has the foreign buffer [[$iterm getInst] getName]"
        }
      }
    }
  }

  # Take the release edge's arrival at every sink, and the slew and both checks at every reset pin
  # The other sinks are logic that reads the reset as data, timed with the rest of the logic.
  set arrivals {}
  set slew 0
  set recovery ""
  set removal ""
  set reset_pins 0
  foreach pin $sinks {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
    if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
    incr reset_pins
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set slack [get_property $pin slack_max]
    if {$recovery eq "" || $slack < $recovery} {
      set recovery $slack
      set recovery_pin [get_full_name $pin]
    }
    set slack [get_property $pin slack_min]
    if {$removal eq "" || $slack < $removal} {
      set removal $slack
      set removal_pin [get_full_name $pin]
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  if {!$reset_pins} {
    error "reset report: the $tree reset tree reaches no reset pin"
  }
  puts $report [format "%-5s %6d %6d %8d %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $tree [llength $sinks] $reset_pins \
    $buffers $low $high [expr {$high - $low}] $slew $recovery $removal]
  lappend details "$tree: worst recovery at $recovery_pin, worst removal at $removal_pin"

  # Hold the targets of the corner
  if {$corner eq "slow" && $slew > $::env(RESET_MAX_SLEW)} {
    lappend failures "$tree slew [format %.3f $slew] ns > $::env(RESET_MAX_SLEW) ns"
  }
  if {$corner eq "slow" && $recovery < $::env(RESET_MIN_RECOVERY)} {
    lappend failures "$tree recovery slack [format %.3f $recovery] ns < $::env(RESET_MIN_RECOVERY) ns at $recovery_pin"
  }
  if {$corner eq "fast" && $removal < $::env(RESET_MIN_REMOVAL)} {
    lappend failures "$tree removal slack [format %.3f $removal] ns < $::env(RESET_MIN_REMOVAL) ns at $removal_pin"
  }
}
puts $report ""
puts $report "Insertion is the release edge's arrival at a sink less its arrival at the tree's root net. Slew, recovery and"
puts $report "removal are the worst at the reset pins (RESET_B). Targets: slew at most $::env(RESET_MAX_SLEW) ns and recovery at"
puts $report "least $::env(RESET_MIN_RECOVERY) ns at slow, removal at least $::env(RESET_MIN_REMOVAL) ns at fast."
foreach line $details {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAIL reset trees at $corner" : "PASS reset trees at $corner"}]
close $report
puts "reset report written to $::env(REPORT)"
if {[llength $failures]} {
  error "reset trees at $corner: [join $failures {; }]"
}
