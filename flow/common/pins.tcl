# Pin placement procedures

# list ports, bits in order
proc level_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# spread pins evenly along one stretch of an edge
# Neighbours take the listed layers in turn, and each pin is centred on a track of its
# layer. The pins are FIRM, which the flow's own pin placer leaves alone.
proc spread_pins { names edge start end layers } {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  set tech [ord::get_db_tech]
  set track_offset {M3 0.009 M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set offset [dict get $track_offset $layer]
    set on_track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $on_track $die_height] ; set size [list $width 0.5] }
      south { set location [list $on_track 0] ; set size [list $width 0.5] }
      east { set location [list $die_width $on_track] ; set size [list 0.5 $width] }
      west { set location [list 0 $on_track] ; set size [list 0.5 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  puts [format "Pins: %4d on the %s edge from %.2f to %.2f um" [llength $names] $edge $start $end]
}

# stop when a port has no place
proc check_pins_placed { } {
  set unplaced 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      incr unplaced
      puts "Pins: [$bterm getName] has no place"
    }
  }
  if { $unplaced > 0 } {
    error "Pins: $unplaced ports have no place"
  }
}
