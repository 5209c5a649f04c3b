# Tile outline

# area of a cell master in um2
proc master_area { master } {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# sum the synthesized cell area
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if { [string match DFF* [$master getName]] } {
    incr flops
    set flop_area [expr {$flop_area + [master_area $master]}]
  }
}

# add what scan and repair will place
# Scan swaps every flop for SDFHx1, and the tree, hold buffers, taps and repair take
# about 12% more (2,971 um2 after scan, 3,336 um2 routed in port_tile_route_2). The
# outline is sized for the finished tile, so that it ends at the target.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {$flops * [master_area $scan_flop] - $flop_area}]
set final_area [expr {($cell_area + $scan_area) * 1.12}]

# size the core for the utilization target
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set core_area [expr {$final_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# snap to the placement grid
# The height is an even number of rows, so the mirrored copy in the south row has its
# rails where the north copy has them.
set row_height 0.270
set site_width 0.054
set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# Leave four rows round the core, so the M5 straps stop clear of the pins on the edge.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Tile outline: synthesized %.1f um2, scan %.1f um2, finished %.1f um2" \
  $cell_area $scan_area $final_area]
puts [format "Tile outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]
