# Top layout figures

# read the tile size from its abstract
set tile [[ord::get_db] findMaster port_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

# lay out two rows of four tiles round the band
# The outline is 2:1, and the band takes the height that leaves. The cuts through the
# band's centre carry 2,300 to 2,800 nets in the placed top (tunja_rtr_place_5), against
# about 41 horizontal tracks per um on M2, M4 and M6, so the band needs 90 um or more.
# The column east of the tiles keeps them clear of the fuse keep-out.
set edge_margin 4.0
set channel 10.0
set east_column 24.0
set keepout 20.0
set minimum_band 90.0
set die_width [expr {$edge_margin + 4 * $tile_width + 3 * $channel + $east_column}]
set die_height [expr {$die_width / 2}]
set band [expr {$die_height - 2 * $edge_margin - 2 * $tile_height}]
if { $band < $minimum_band } {
  error [format "layout: a band of %.1f um is under the %.1f um that routing needs" \
    $band $minimum_band]
}

# snap the die to the placement grid
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.270) * 0.270}]
set band [expr {$die_height - 2 * $edge_margin - 2 * $tile_height}]

# rows and columns
set band_bottom [expr {$edge_margin + $tile_height}]
set band_top [expr {$band_bottom + $band}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$edge_margin + $column * ($tile_width + $channel)}]
}

# bump grid
# Bumps stand at a 50 um pitch, VDD where column plus row is even. The grid is aligned so
# that the last bump of the first row is the fuse bank's, at the keep-out's centre, and
# feeds no core supply.
set bump_pitch 50.0
set bump_pad 16.0
set fuse_x [expr {$die_width - $keepout / 2}]
set fuse_y [expr {$keepout / 2}]
set bump_columns [expr {int(floor(($fuse_x - $bump_pad / 2) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $fuse_y - $bump_pad / 2) / $bump_pitch)) + 1}]
set bump_x [expr {$fuse_x - $bump_pitch * ($bump_columns - 1)}]
set bump_y $fuse_y
