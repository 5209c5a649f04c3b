# Tile and register-file placement

source [file join [file dirname [info script]] layout.tcl]
set block [ord::get_db_block]

# snap a coordinate to the site grid
proc snap { value step } {
  expr {round($value / $step) * $step}
}

# place the tiles
# The north row stands in R0 and the south row is its MX copy, so both inner edges face
# the band. The north and south tiles sit over the die pins of their links.
set tile_columns {
  u_tile_mesh_w 0 north    u_tile_mesh_n 1 north    u_tile_mesh_s 2 north    u_tile_mesh_e 3 north
  u_tile_express_w 0 south u_tile_express_n 1 south u_tile_express_s 2 south u_tile_express_e 3 south
}
foreach {name column row} $tile_columns {
  set x [snap [lindex $column_x $column] 0.054]
  if { $row eq "north" } {
    set y [snap $band_top 0.270]
    set orientation R0
  } else {
    set y [snap $edge_margin 0.270]
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# place the register files
# They stand in one row across the middle of the band, west of the crossbar, with their
# pin edge (west) facing a 12 um channel for the hold buffers and the injection logic.
# The row starts 48 um in, clear of the west links, which enter the band there.
set register_files {}
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  lappend register_files {*}[lsort $names]
}
set x 48.0
foreach name $register_files {
  set master [[$block findInst $name] getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {$band_bottom + ($band - $height) / 2}]
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.270]] -orientation R0
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + 12.0}]
}

# keep rows in the band only
# Port buffers placed in the 4 um between a tile row and the die edge crowded the pins'
# wires there, and global routing overflowed at the south link pins
# (tunja_rtr_route_check_1). With those rows cut, the buffers went to the channels
# between the tiles, and 134 tracks still overflowed at their mouths by the south edge
# (tunja_rtr_route_4). Every row beside the tile rows is cut, so port buffers stand in the
# band, and the channels are left to wires.
set dbu [[ord::get_db] getDbuPerMicron]
set band_low [expr {round($band_bottom * $dbu)}]
set band_high [expr {round($band_top * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $band_low || [$box yMin] >= $band_high } {
    odb::dbRow_destroy $row
    incr cut_rows
  }
}

# keep the fuse corner clear
# The fuse bank takes the south-east 20 x 20 um, below the band's rows. No wire on M1 to
# M7 may cross it.
set keepout_x [expr {round(($die_width - $keepout) * $dbu)}]
set keepout_y [expr {round($keepout * $dbu)}]
set keepout_box [list $keepout_x 0 [expr {round($die_width * $dbu)}] $keepout_y]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}
puts [format "Macros: %d tiles, %d register files, keep-out from x %.1f um, %d rows cut beside the tiles" \
  [expr {[llength $tile_columns] / 3}] [llength $register_files] [expr {$die_width - $keepout}] \
  $cut_rows]
