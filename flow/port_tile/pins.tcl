# Tile pins

source [file join [file dirname [info script]] .. common pins.tcl]

# Every signal pin is on the south edge, which faces the band in the north row. The south
# row is the MX copy, so the same edge faces the band there too, with the same x order.

# group the ports, west to east
set groups [list \
  [level_ports {rx_flit* rx_valid rx_credit* tx_credit* tx_valid tx_flit*}] \
  [level_ports {scan_in* scan_en test_mode rst_n clk cfg_* scan_out*}] \
  [level_ports {xbar_flit* xbar_valid switch_flit*}] \
  [level_ports {grant_* req_* credit_pulse* cg_root_en*}]]

# share the edge in proportion to the pin count
# The link, control, crossbar and allocator groups each take one stretch of the edge,
# less 2 um at each corner, with their pins in the listed order on M5.
set total [llength [concat {*}$groups]]
set die [[ord::get_db_block] getDieArea]
set edge [ord::dbu_to_microns [$die dx]]
set corner 2.0
set share [expr {($edge - 2 * $corner) / $total}]
set start $corner
foreach ports $groups {
  set end [expr {$start + $share * [llength $ports]}]
  spread_pins $ports south $start $end M5
  set start $end
}

check_pins_placed
