# Boundary timing from flat timing, one corner

set design $::env(DESIGN)
set out $::env(CHARACTERIZE_OUT)
set clock_slews $::env(MODEL_CLOCK_SLEWS)
set data_slews $::env(MODEL_DATA_SLEWS)
set loads $::env(MODEL_LOADS)

# Read the final netlist and its parasitics
read_liberty $::env(CHARACTERIZE_CELL_LIB)
read_liberty $::env(CHARACTERIZE_SRAM_LIB)
read_verilog $::env(CHARACTERIZE_NETLIST)
link_design $design
read_spef $::env(CHARACTERIZE_SPEF)

# Read the functional constraints, with the port drivers and budgets set aside
# The measured transitions and zero budgets take their place. An input delay that has a reference pin can be neither
# replaced nor unset, so the budgets are kept out of the session from the start.
set recorded [dict create set_driving_cell {} set_input_delay {} set_output_delay {}]
set drivers [dict create]
foreach command [dict keys $recorded] {
  proc ::$command {args} "dict lappend ::recorded $command \$args"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
foreach command [dict keys $recorded] {
  rename ::$command {}
  namespace eval :: [list namespace import ::sta::$command]
}
set_propagated_clock [all_clocks]
report_worst_slack -max
set results [open $out.part w]
puts "characterize: constraints read"

# Sort the ports
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
puts "characterize: [llength $clock_ports] clock ports, [llength $inputs] inputs, [llength $outputs] outputs"

# Find the bounds on asynchronous inputs
# A port that the constraints bound with set_max_delay -ignore_clock_latency is an asynchronous input, and the bound
# takes the place of the period in each of its arcs.
write_sdc -no_timestamp $out.sdc
set handle [open $out.sdc]
set text [read $handle]
close $handle
set bounds [dict create]
foreach command [split [string map {"\\\n" " "} $text] "\n"] {
  if {![regexp {^set_max_delay .*-ignore_clock_latency.* -from (.*) -to (.*) ([-\d.]+)$} $command match from to value]} {
    continue
  }
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
    foreach {match pins} [regexp -all -inline {get_pins \{([^\}]+)\}} $to] {
      foreach pin $pins {
        dict set bounds $port $pin $value
      }
    }
  }
}
puts "characterize: bounded inputs [dict keys $bounds]"
set fall_edges [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line match name period]} {
    dict set fall_edges $name [expr {$period / 2.0}]
    regexp {\-waveform \{\S+ (\S+)\}} $line match fall
    if {[info exists fall]} {
      dict set fall_edges $name $fall
      unset fall
    }
  }
}
foreach clock $clocks {
  if {![dict exists $fall_edges [get_name $clock]]} {
    error "no clock [get_name $clock] in the written constraints"
  }
}

# Set every budget to zero against the ideal edge of its clock
# The uncertainty is left out too, so that a slack reads as the arc itself. The derates stay, so the arcs carry the
# block's own on-chip variation.
set budget_clocks [dict create]
foreach command {set_input_delay set_output_delay} {
  foreach arguments [dict get $recorded $command] {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    foreach port [lindex $arguments end] {
      dict set budget_clocks $command [get_full_name $port] $clock 1
    }
  }
}
set_clock_uncertainty -setup 0.0 $clocks
set_clock_uncertainty -hold 0.0 $clocks
foreach command {set_input_delay set_output_delay} {
  dict for {port names} [dict get $budget_clocks $command] {
    foreach clock [dict keys $names] {
      $command 0.0 -add_delay -clock [get_clocks $clock] [get_ports $port]
    }
  }
}

# Find the clocks of every input
set input_arcs {}
foreach port $inputs {
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set ends [find_timing_paths -from [get_ports $port] -to $clock -path_delay max]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set launch [get_name [get_property $end startpoint_clock]]
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $bounds $port]} {
      if {![dict exists $bounds $port $pin]} {
        error "$port reaches $pin on $clock_name outside its bound"
      }
    } else {
      if {$launch ne $clock_name} {
        error "$port is launched on $launch and captured on $clock_name without a bound"
      }
      lappend input_arcs [list $port $clock_name $launch setup [get_property $clock period] {}]
      lappend input_arcs [list $port $clock_name $launch hold 0.0 {}]
    }
  }
}

# Give each bounded input one arc per clock and check kind of its bounded pins
# A reset pin gives a recovery arc and a data pin a setup arc. The data pins get no hold arc, because the constraints
# take the hold check off these ports and a synchronizer's data input has no hold to keep.
dict for {port targets} $bounds {
  set groups [dict create]
  dict for {pin value} $targets {
    set ends [find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay max]
    if {![llength $ends]} {
      error "$port does not reach its bounded pin $pin"
    }
    set end [lindex $ends 0]
    set kind [$end check_role]
    if {$kind ni {setup recovery}} {
      error "$port reaches $pin through a $kind check"
    }
    set key [list [get_name [get_property $end endpoint_clock]] [get_name [get_property $end startpoint_clock]] $kind]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $value {}]
    }
    lassign [dict get $groups $key] bound pins
    if {$bound != $value} {
      error "$port has two bounds on its $kind pins of [lindex $key 0]"
    }
    dict set groups $key [list $value [concat $pins [list $pin]]]
  }
  dict for {key group} $groups {
    lassign $key clock_name launch kind
    lappend input_arcs [list $port $clock_name $launch $kind {*}$group]
    puts "characterize: $port $kind against $clock_name at [llength [lindex $group 1]] pins, bound [lindex $group 0] ns"
  }
}

# Find the clocks of every output
set output_arcs {}
foreach port $outputs {
  foreach clock $clocks {
    set ends [find_timing_paths -from $clock -to [get_ports $port] -path_delay max]
    if {[llength $ends]} {
      set capture [get_name [get_property [lindex $ends 0] endpoint_clock]]
      lappend output_arcs [list $port [get_name $clock] $capture]
    }
  }
}
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay min_max]
if {[llength $through]} {
  error "[llength $through] paths run from an input to an output, and the model has no combinational arcs"
}
puts "characterize: [llength $input_arcs] input arcs, [llength $output_arcs] output arcs"

# Report the pin capacitance of every input from its net
foreach port [concat $clock_ports $inputs] {
  sta::redirect_string_begin
  report_net -digits 5 $port
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+[\d.]+-?([\d.]*)} $report match high] } {
    error "no capacitance for $port"
  }
  if {$high eq ""} {
    regexp {Total capacitance:\s+([\d.]+)} $report match high
  }
  puts $results "capacitance $port $high"
}

# Earliest and latest arrival of one clock edge at its registers, from the edge of the clock's waveform
proc insertion {clock edge fall_edges} {
  set early 1e30
  set late -1e30
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [expr {min($early, [get_property $pin arrival_min_$edge])}]
    set late [expr {max($late, [get_property $pin arrival_max_$edge])}]
  }
  set edge_time [expr {$edge eq "rise" ? 0.0 : [dict get $fall_edges [get_name $clock]]}]
  return [format "%.5f %.5f" [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
}

# Earliest and latest rising arrival at every register of one clock
proc sink_arrivals {results clock prefix} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $results "$prefix [get_full_name $pin] [format %.5f [get_property $pin arrival_min_rise]]\
      [format %.5f [get_property $pin arrival_max_rise]]"
  }
}

proc input_arcs {results arcs kinds prefix points} {
  foreach arc $arcs {
    lassign $arc port clock launch kind reference pins
    if {$kind ni $kinds} {
      continue
    }
    set side [expr {$kind in {setup recovery} ? "max" : "min"}]
    set targets [get_clocks $clock]
    if {[llength $pins]} {
      set targets [get_pins $pins]
    }
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -to $targets -path_delay $side]
      if {![llength $ends]} {
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      set value [expr {$side eq "max" ? $reference - $slack : -$slack}]
      puts $results "$prefix $port $clock $kind $edge $points [format %.5f $value]"
    }
  }
}

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]

  # Report the insertion delay of each clock, and the rising edge at each of its registers
  foreach clock $clocks {
    foreach edge {rise fall} {
      puts $results "insertion [get_name $clock] $edge $clock_slew [insertion $clock $edge $fall_edges]"
    }
    sink_arrivals $results $clock "sink [get_name $clock] $clock_slew"
  }

  # Measure setup, hold and recovery at each input transition
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $inputs]
    input_arcs $results $input_arcs {setup hold recovery} input "$clock_slew $data_slew"
  }
  puts "characterize: inputs at clock transition $clock_slew done"
}

# Measure the clock-to-output delay and transition at each load
# The parasitics are read again after every change of load, because sta keeps the reduced parasitics of a port's net
# with the load that it had when they were first reduced.
foreach load $loads {
  set_load $load [get_ports $outputs]
  read_spef $::env(CHARACTERIZE_SPEF)
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach arc $output_arcs {
      lassign $arc port clock capture
      foreach edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
          if {![llength $ends]} {
            continue
          }
          set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
          set slew [get_property [get_ports $port] slew_${side}_$edge]
          puts $results "output $port $clock $side $edge $clock_slew $load [format %.5f $arrival] [format %.5f $slew]"
        }
      }
    }
  }
  puts "characterize: outputs at load $load done"
}

# Measure removal at the bounded inputs
# The constraints take the hold check off these ports, because they are asynchronous. The removal arc is measured
# with that exception lifted, at the same pins, and a chip that times the reset release can use it.
foreach port [dict keys $bounds] {
  unset_path_exceptions -hold -from [get_ports $port]
}
set removal_arcs {}
foreach arc $input_arcs {
  lassign $arc port clock launch kind reference pins
  if {$kind eq "recovery"} {
    lappend removal_arcs [list $port $clock $launch removal 0.0 $pins]
  }
}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports $inputs]
    input_arcs $results $removal_arcs {removal} input "$clock_slew $data_slew"
  }
}

# Record the specification's port drivers
foreach arguments [dict get $recorded set_driving_cell] {
  set cell [lindex $arguments [expr {[lsearch -exact $arguments -lib_cell] + 1}]]
  set pin [lindex $arguments [expr {[lsearch -exact $arguments -pin] + 1}]]
  foreach port [lindex $arguments end] {
    dict set drivers [get_full_name $port] [list $cell $pin [lrange $arguments 0 end-1]]
  }
}
foreach line [split $text "\n"] {
  if {[regexp {^set_timing_derate -(early|late)(?: -cell_delay)? ([\d.]+)$} $line match side factor]} {
    puts $results "derate $side $factor"
  }
}
foreach port [concat $clock_ports $inputs] {
  if {![dict exists $drivers $port]} {
    error "no driving cell on $port"
  }
  puts $results "driver $port [lrange [dict get $drivers $port] 0 1]"
}

# Measure the input arcs with the port drivers on the data inputs
# A long port net shields part of its capacitance from the driver, so the model gives each data pin the capacitance
# that gives the same arcs through a lumped load. The clock ports keep their ideal transitions here, so that these
# figures differ from the ideal ones by the data side alone.
foreach port $inputs {
  set_driving_cell {*}[lindex [dict get $drivers $port] 2] [get_ports $port]
}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  input_arcs $results [concat $input_arcs $removal_arcs] {setup hold recovery removal} driven_input $clock_slew
}
puts "characterize: inputs with their drivers done"

# Measure the insertion delay with the port drivers on the clock ports
# A driver sees the clock net's resistance, so its delay into the net is less than into the net's total capacitance.
# The model gives each clock pin the capacitance that gives the same insertion delay through a lumped load.
foreach port $clock_ports {
  set_driving_cell {*}[lindex [dict get $drivers $port] 2] [get_ports $port]
}
foreach clock $clocks {
  foreach edge {rise fall} {
    puts $results "driven_insertion [get_name $clock] $edge [insertion $clock $edge $fall_edges]"
  }
  sink_arrivals $results $clock "driven_sink [get_name $clock]"
}

puts $results "end"
close $results
file rename -force $out.part $out
puts "characterize: written $out"
