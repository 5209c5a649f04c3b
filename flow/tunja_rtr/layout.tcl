# Top layout figures

# read the tile size from its abstract
set tile [[ord::get_db] findMaster port_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

# lay out two rows of four tiles round the band
# The band between the rows carries about 1,780 wires at the cut west of the crossbar, at
# 30 horizontal tracks per um on M2, M4 and M6. The column east of the tiles keeps them
# clear of the fuse keep-out.
set edge_margin 4.0
set channel 10.0
set band 60.0
set east_column 24.0
set keepout 20.0
set die_width [expr {$edge_margin + 4 * $tile_width + 3 * $channel + $east_column}]
set die_height [expr {2 * $edge_margin + 2 * $tile_height + $band}]

# snap the die to the placement grid
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.270) * 0.270}]

# rows and columns
set band_bottom [expr {$edge_margin + $tile_height}]
set band_top [expr {$band_bottom + $band}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$edge_margin + $column * ($tile_width + $channel)}]
}
