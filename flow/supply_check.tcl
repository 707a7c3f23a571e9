# Supply check

# Fail on any supply pin without a net, then on any shape or pin that the grid does not reach
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$supply_check_options
}
