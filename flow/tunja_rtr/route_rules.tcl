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
