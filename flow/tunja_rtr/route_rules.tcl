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
    if { "-start_incremental" ni $args && "-end_incremental" ni $args } {
      flow_repair_on_global_routes
    }
  }
}

# Repair on the global routes
# The stock incremental repair is off for the top, since unbounded setup repair cannot
# close the allocator's cycle. Without any repair, the routed top (tunja_rtr_route_4)
# failed sign-off on 862 pins over the slew limit and 21 over the capacitance limit,
# all on nets that routing made longer than placement had estimated, and on output
# setup by -444 ps through such a net. So the design is repaired once on the global
# routes: slew, capacitance and wire length first, then setup within the same bound as
# after the tree, then hold, and the changed nets are routed again.
proc flow_repair_on_global_routes { } {
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts "flow: slack before repair on the global routes"
  report_worst_slack -max
  report_worst_slack -min
  puts "flow: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"

  ::flow_stock_global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup -max_iterations $::env(FLOW_CTS_SETUP_ITERATIONS)
  repair_timing_helper -hold
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  check_placement -verbose
  ::flow_stock_global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_flow_repair.rpt

  estimate_parasitics -global_routing
  puts "flow: slack after repair on the global routes"
  report_worst_slack -max
  report_worst_slack -min
  puts "flow: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
}

# Keep the global routes where the library has no antenna diode
# With no CORE ANTENNACELL master, repair_antennas starts the router afresh, which drops
# the routes, and then stops with GRT-0246 before it repairs anything; the stage's next
# estimate_parasitics -global_routing failed with EST-0005 on the congested top. The
# detailed router's antenna rules and check_antennas after detailed routing still apply.
if { [info commands ::flow_stock_repair_antennas] eq "" } {
  rename ::repair_antennas ::flow_stock_repair_antennas
  proc ::repair_antennas { args } {
    set diodes 0
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master getType] eq "CORE_ANTENNACELL" } {
          incr diodes
        }
      }
    }
    if { $diodes == 0 } {
      puts "flow: no antenna diode in the libraries, so repair_antennas is left out and the global routes kept"
      return 0
    }
    ::flow_stock_repair_antennas {*}$args
  }
}
