# Constraints

set ::env(SIGNOFF_MODE) $::env(SDC_MODE)

# Make every object query of the SDC fail when it matches nothing. OpenSTA only warns, and the command then
# applies to fewer objects than written.
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename $query flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [flow_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename flow_$query $query
}

# Fail on unclocked or unconstrained timing, except scan data pins that wait for the chains and the spare
# flip-flops, whose clocks are tied low until an ECO takes one into use
set report $::env(BUILD_DIR)/reports/check_setup_$::env(SDC_MODE).txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops \
  -generated_clocks > $report
set waiting [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    dict set waiting "[string map {\\ {}} [$inst getName]]/SCD" 1
  }
}
set handle [open $report]
set sections {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string match "  *" $line]} {
    lappend sections [list $line {} 0]
    continue
  }
  set pin [string trim $line]
  lassign [lindex $sections end] title entries skipped
  if {[dict exists $waiting $pin] || [string match spare_* $pin]} {
    incr skipped
  } else {
    lappend entries $pin
  }
  lset sections end [list $title $entries $skipped]
}
close $handle
set problems 0
foreach section $sections {
  lassign $section title entries skipped
  if {$skipped} {
    puts "check_setup: $skipped unconnected scan data pins or spare flip-flop pins left out"
  }
  if {[llength $entries] || !$skipped} {
    puts $title
    foreach entry [lrange $entries 0 19] { puts "  $entry" }
    incr problems
  }
}
if {$problems} {
  error "check_setup found unclocked or unconstrained timing, see $report"
}
puts "constraints: $::env(SDC_FILE) in mode $::env(SDC_MODE), check_setup clean"
