# Straight guides for port nets that detour over a hardened block
#
# A link pin of the top stands on M7 at the die edge over a tile, and its first buffer
# stands in the band past the tile, 66 um away, with M7 the only layer over the tile. The
# global router's congestion passes moved 314 such nets of tunja_rtr_route_14 round the
# tiles (express_n_rx_flit[119]: 190.4 um of wire for 65.9 um between its pins, 43.9 fF
# that the port's driving cell charges in 189.9 ps), although routed alone each of them
# went straight down its own M7 column. Incremental global routing can't mend them: it
# reroutes only nets whose pins moved, and the routed top's wires, which it reads as
# blockages, sent the same nets round again even when routed alone.
#
# So each such net gets guides of its own: its pin's column on M7 down to the row of its
# band-side pin, three gcells wide so that a pin beside a supply strap can step aside,
# and that row on every layer between the column and the pin. The detailed router then
# finds the tracks. The guides of every other net are written out and read back as they
# were, since read_guides replaces all guides.

# the width of a gcell, in database units
proc eco_gcell_size { } {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# the length of a net's global route, counting each guide box past its first gcell
# A box that stands on several layers (a via stack, or the row of a straight guide) counts
# once.
proc eco_guide_length { net } {
  set gcell [eco_gcell_size]
  set boxes [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict set boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
  }
  set length 0
  foreach box [dict keys $boxes] {
    lassign $box x0 y0 x1 y1
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    if { $span > $gcell } {
      incr length [expr {$span - $gcell}]
    }
  }
  return $length
}

# port nets with one cell pin, their port over a block, whose route exceeds the distance
# between the two pins by more than limit (database units)
# Each entry is {net port_x port_y pin_x pin_y}.
proc eco_detoured_port_nets { limit } {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend blocks [$inst getBBox]
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1 } {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach tile $blocks {
      if { $x > [$tile xMin] && $x < [$tile xMax] } {
        set over 1
      }
    }
    set iterm [lindex [$net getITerms] 0]
    if { !$over || [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if { [eco_guide_length $net] - $span > $limit } {
      lappend found [list $net $x $y $pin_x $pin_y]
    }
  }
  return $found
}

# a value held within a range
proc eco_clip { value range } {
  return [expr {max([lindex $range 0], min([lindex $range 1], $value))}]
}

# the straight guides of one net, as lines of a guide file
proc eco_straight_guides { port_x port_y pin_x pin_y } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set gcell [eco_gcell_size]
  set port_column [expr {$port_x / $gcell}]
  set pin_column [expr {$pin_x / $gcell}]
  set port_row [expr {$port_y / $gcell}]
  set pin_row [expr {$pin_y / $gcell}]
  set clip_x [list [$die xMin] [$die xMax]]
  set clip_y [list [$die yMin] [$die yMax]]
  set lines {}
  # the column, on M7
  set x0 [eco_clip [expr {($port_column - 1) * $gcell}] $clip_x]
  set x1 [eco_clip [expr {($port_column + 2) * $gcell}] $clip_x]
  set y0 [eco_clip [expr {min($port_row, $pin_row) * $gcell}] $clip_y]
  set y1 [eco_clip [expr {(max($port_row, $pin_row) + 1) * $gcell}] $clip_y]
  lappend lines "$x0 $y0 $x1 $y1 M7"
  # the row of the cell pin, on every layer, from the column to the pin
  set x0 [eco_clip [expr {(min($port_column - 1, $pin_column)) * $gcell}] $clip_x]
  set x1 [eco_clip [expr {(max($port_column + 1, $pin_column) + 1) * $gcell}] $clip_x]
  set y0 [eco_clip [expr {$pin_row * $gcell}] $clip_y]
  set y1 [eco_clip [expr {($pin_row + 1) * $gcell}] $clip_y]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend lines "$x0 $y0 $x1 $y1 $layer"
  }
  return $lines
}

# give the detoured port nets straight guides and remove their wires
# Returns the names of the nets changed.
proc eco_straighten_port_nets { limit guide_file } {
  set block [ord::get_db_block]
  set found [eco_detoured_port_nets $limit]
  if { [llength $found] == 0 } {
    return {}
  }
  set straight [dict create]
  set before 0
  foreach entry $found {
    lassign $entry net port_x port_y pin_x pin_y
    dict set straight [$net getName] [eco_straight_guides $port_x $port_y $pin_x $pin_y]
    incr before [eco_guide_length $net]
  }
  set out [open $guide_file w]
  set written 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [dict exists $straight $name] } {
      set lines [dict get $straight $name]
    } else {
      set lines {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend lines "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
      }
    }
    if { [llength $lines] > 0 } {
      puts $out "$name\n(\n[join $lines \n]\n)"
      incr written
    }
  }
  close $out
  read_guides $guide_file
  set names {}
  set span 0
  foreach entry $found {
    lassign $entry net port_x port_y pin_x pin_y
    incr span [expr {abs($port_x - $pin_x) + abs($port_y - $pin_y)}]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  puts [format "eco: %d port nets over the tiles detoured by more than %.0f um: %.0f um of\
    global route for %.0f um between their pins; straight guides given, guides of %d nets\
    written and read back" [llength $found] [expr {$limit / 1000.0}] [expr {$before / 1000.0}] \
    [expr {$span / 1000.0}] $written]
  return $names
}
