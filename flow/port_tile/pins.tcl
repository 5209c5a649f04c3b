# Tile pins

source [file join [file dirname [info script]] .. common pins.tcl]

# Every signal pin is on the south edge, which faces the band in the north row. The south
# row is the MX copy, so the same edge faces the band there too, with the same x order.

# group the ports, west to east
set groups [list \
  [level_ports {rx_flit* rx_valid rx_credit* tx_credit* tx_valid tx_flit*}] \
  [level_ports {scan_in* scan_en test_mode rst_n cfg_* scan_out*}] \
  [level_ports {xbar_flit* xbar_valid switch_flit*}] \
  [level_ports {grant_* req_* credit_pulse* cg_root_en*}]]

# place the clock pin at the middle of the edge
# The middle is the same point in the R0 and the MX copy, and the same distance from the
# top's trunk in the channel for the two tiles beside it, so every tile sees the same
# trunk. The root gate stands next to it, and the tree is shortest from there.
set die [[ord::get_db_block] getDieArea]
set edge [ord::dbu_to_microns [$die dx]]
set middle [expr {$edge / 2}]
set gap 1.0
spread_pins clk south [expr {$middle - $gap / 2}] [expr {$middle + $gap / 2}] M5

# share the rest of the edge in proportion to the pin count
# The link, control, crossbar and allocator groups each take one stretch of the edge,
# less 2 um at each corner and the gap at the clock pin, with their pins in the listed
# order on M5. The group that reaches the middle is split round the gap.
set total [llength [concat {*}$groups]]
set corner 2.0
set share [expr {($edge - 2 * $corner - $gap) / $total}]
set start $corner
foreach ports $groups {
  set end [expr {$start + $share * [llength $ports]}]
  if { $start < $middle && $end > $middle - $gap / 2 } {
    set west [expr {int(floor(($middle - $gap / 2 - $start) / $share))}]
    spread_pins [lrange $ports 0 [expr {$west - 1}]] south $start \
      [expr {$start + $west * $share}] M5
    spread_pins [lrange $ports $west end] south [expr {$start + $west * $share + $gap}] \
      [expr {$end + $gap}] M5
    set start [expr {$end + $gap}]
  } else {
    spread_pins $ports south $start $end M5
    set start $end
  }
}

check_pins_placed
