# Clock wires at the default spacing
# Global routing kept overflowing beside the clock pin, where the tree's delay chains
# and root nets carry double spacing, and it then dropped those rules one net at a time
# and started again (tunja_rtr_route_3). The rules are taken off every clock net first.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "flow: cleared the non-default rule of $cleared nets"

# Let the flow's incremental rounds keep the overflow too
# The stock stage ends every incremental round without -allow_congestion, and it stopped
# there on the 131 tracks that the full routing had left (tunja_rtr_route_3).
if { [info commands ::flow_stock_global_route] eq "" } {
  rename ::global_route ::flow_stock_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::flow_stock_global_route {*}$args
  }
}
