# Die pins

source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

# list the six ports of a link, receive side first
proc link_ports { link } {
  level_ports [list ${link}_rx_flit* ${link}_rx_valid ${link}_rx_credit* \
    ${link}_tx_credit* ${link}_tx_valid ${link}_tx_flit*]
}

set column_1 [lindex $column_x 1]
set column_2 [lindex $column_x 2]
set centre [expr {$die_width / 2}]

# M7 is the only layer over a tile. The 604 wires of two links are spread over two
# tiles, 3 a um. With M7 as the top routing layer, global routing gave it no capacity
# over a tile, only in the gcells at the tile's edge, and the wires ran along the 4 um
# strip below the tile to the next channel, which overflowed by the south links
# (tunja_rtr_route_check_2, _3 and _5). route_rules.tcl now opens M7 over the tiles.
# Every pin over a tile is on M7, since a pin on M5 can't rise over the tile at all.

# north links, over columns 0 and 1
spread_pins [concat [link_ports mesh_n] [link_ports express_n]] north \
  [expr {$edge_margin + 2.0}] [expr {$column_1 + $tile_width + $channel}] M7

# local port, APB, resets and test, west half of the south edge
# The clock pin stands alone below the channel between columns 1 and 2, where its trunk
# rises to the band.
set trunk [expr {$column_2 - $channel / 2}]
set west_ports [level_ports {local_in_* local_out_* pclk presetn apb_* rst_n scan_en test_mode
  scan_in* scan_out*}]
spread_pins $west_ports south 4.0 [expr {$trunk - 2.0}] M7
spread_pins clk south [expr {$trunk - 0.5}] [expr {$trunk + 0.5}] M7

# south links, from the centre line over columns 2 and 3 to the fuse keep-out
# The express link comes first, over its own tile in column 2, and the mesh link over
# column 3. In the other order the express pins stood over u_tile_express_e, their nets
# turned west along the band to reach their tile's pins, and the link's inputs were the
# worst class after routing (-52.0 ps at u_tile_express_s/rx_flit, tunja_rtr_route_11),
# while the mesh link, which has 150 ps more budget, had +143.5 ps on the global routes
# of that run's tree.
spread_pins [concat [link_ports express_s] [link_ports mesh_s]] south \
  [expr {$centre + 2.0}] [expr {$die_width - $keepout - 2.0}] M7

# east and west links, at the height of the band
spread_pins [concat [link_ports mesh_e] [link_ports express_e]] east $band_bottom $band_top {M4 M6}
spread_pins [concat [link_ports mesh_w] [link_ports express_w]] west $band_bottom $band_top {M4 M6}

check_pins_placed
