# Tile clock pins off the tree builder
# The builder balanced the top's registers to the tiles' internal latency with a chain of
# twelve buffers and reached the tile pins at 283 to 343 ps (tunja_rtr_route_4). The tile
# pins are detached here and driven by the trunk that cts_trunk.tcl builds afterwards.
set ::flow_tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "port_tile" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    error "flow: [$inst getName]/clk has no net"
  }
  lappend ::flow_tile_clocks [list $iterm $net]
  $iterm disconnect
}
if { [llength $::flow_tile_clocks] != 8 } {
  error "flow: found [llength $::flow_tile_clocks] tile clock pins, expected 8"
}
puts "flow: detached [llength $::flow_tile_clocks] tile clock pins"
