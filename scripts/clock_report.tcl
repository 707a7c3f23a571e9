# Clock tree report

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
set ::clock_tree_built 1
source flow/timing.tcl

# Use the extracted parasitics where they exist, else the placement estimate
set spef_dir [file dirname $::env(INPUT_DB)]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF)} {
  foreach corner {slow fast} {
    puts "reading $spef_dir/final_$corner.spef"
    read_spef -corner $corner $spef_dir/final_$corner.spef
  }
  set parasitics "extracted"
} else {
  set_wire_rc -signal -resistance [lindex $::env(WIRE_RC_SIGNAL) 0] -capacitance [lindex $::env(WIRE_RC_SIGNAL) 1]
  set_wire_rc -clock -resistance [lindex $::env(WIRE_RC_CLOCK) 0] -capacitance [lindex $::env(WIRE_RC_CLOCK) 1]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Collect the latency of every clock pin, flip-flops and SRAMs apart
puts "measuring the clock arrivals"
set flops {}
set srams {}
set named {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set master [[$pin instance] cell]
    dict for {corner time} $corners {
      if {[$master name] eq $::env(SRAM_MASTER)} {
        dict lappend srams $clock,$corner [expr {$time * 1e9}]
      } else {
        dict lappend flops $clock,$corner [expr {$time * 1e9}]
        dict lappend named $clock,$corner [list [expr {$time * 1e9}] [get_full_name $pin]]
      }
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Write the table
set report [open $::env(REPORT) w]
puts $report "Clock tree of [file tail $::env(INPUT_DB)], $parasitics"
puts $report ""
puts $report [format "%-6s %-5s %6s %9s %9s %9s %9s %9s %9s" clock corner sinks "mean ns" "min ns" "max ns" \
  "skew ns" "sram ns" "offset ns"]
foreach key [lsort [dict keys $flops]] {
  lassign [split $key ,] clock corner
  set values [dict get $flops $key]
  set sram_mean ""
  set offset ""
  if {[dict exists $srams $key]} {
    set sram_mean [format %.3f [mean [dict get $srams $key]]]
    set offset [format %.3f [expr {[mean $values] - $sram_mean}]]
  }
  puts $report [format "%-6s %-5s %6d %9.3f %9.3f %9.3f %9.3f %9s %9s" $clock $corner [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $sram_mean $offset]
}
puts $report ""
puts $report "Insertion delay is the latency from the clock port, and skew is the spread of the flip-flops' latencies."
puts $report "The offset is the mean at the flip-flops less the mean at the SRAM clock pins (A_CLK, A_BIST_CLK)."
foreach key [lsort [dict keys $srams]] {
  puts $report [format "SRAM clock pins %-10s %s" $key [lmap value [dict get $srams $key] {format %.3f $value}]]
}

# List the earliest and latest flip-flops and the spread without the tails
puts $report ""
foreach key [lsort [dict keys $named]] {
  set sorted [lsort -real -index 0 [dict get $named $key]]
  set count [llength $sorted]
  set low [lindex $sorted [expr {int(0.05 * $count)}] 0]
  set high [lindex $sorted [expr {int(0.95 * $count)}] 0]
  puts $report [format "%-10s spread of the middle 90%%: %.3f ns (%.3f to %.3f)" $key [expr {$high - $low}] $low $high]
  foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    puts $report [format "  %.3f %s" {*}$entry]
  }
}
close $report
puts "clock report written to $::env(REPORT)"
