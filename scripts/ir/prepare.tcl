# IR instances and supply sources

read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)

proc um { value } {
  global dbu
  format %.4f [expr { double($value) / $dbu }]
}

# list every instance
set die [$block getDieArea]
set file [open $out/instances.tsv w]
puts $file "die\t-\t-\t[um [$die xMin]]\t[um [$die yMin]]\t[um [$die xMax]]\t[um [$die yMax]]\t1"
set count 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [$master getName] [$master getType] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [$inst isPlaced]] "\t"]
  incr count
  incr placed [$inst isPlaced]
}
close $file
puts "IR: $count instances of [$block getName], $placed of them placed, in $out/instances.tsv"

if { ![info exists ::env(IR_BUMPS)] } {
  exit 0
}

# find where the M9 and M8 straps of each net cross
set crossings {}
foreach net_name {VDD VSS} {
  set verticals {}
  set horizontals {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "M9" && [$box getDY] > [$box getDX] } {
        lappend verticals [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
      } elseif { $layer eq "M8" && [$box getDX] > [$box getDY] } {
        lappend horizontals [list [expr { ([$box yMin] + [$box yMax]) / 2 }] [$box xMin] [$box xMax]]
      }
    }
  }
  foreach vertical $verticals {
    lassign $vertical x y_low y_high
    foreach horizontal $horizontals {
      lassign $horizontal y x_low x_high
      if { $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high } {
        dict set crossings $net_name [list $x $y] 1
      }
    }
  }
  puts "IR: $net_name has [llength $verticals] M9 and [llength $horizontals] M8 straps"
}

# place the bumps on the floorplan's grid
# The grid, its VDD and VSS chequerboard and the fuse bank's bump come from the top's
# layout figures, the same ones that place the straps and write the sign-off sources.
source [file join [file dirname [info script]] .. .. flow tunja_rtr layout.tcl]
foreach net_name {VDD VSS} {
  if { ![dict exists $crossings $net_name] } {
    utl::error FLW 960 "IR: no M8 and M9 strap crossings on $net_name"
  }
}
set fuse [list [expr { $bump_columns - 1 }] 0]
puts [format "IR: %d x %d bumps at %.0f um from (%.2f, %.2f) um; the bump in column %d, row %d feeds the fuse bank and is left out" \
  $bump_columns $bump_rows $bump_pitch $bump_x $bump_y {*}$fuse]

# write one source file for each net
# A bump is its pad, a square on its grid point, which meets the net's straps; its feed is
# the crossing of the net's M9 and M8 straps nearest the pad's centre.
set bump_size $::env(IR_BUMP_SIZE)
foreach net_name {VDD VSS} {
  set file [open $out/bumps_$net_name.csv w]
  set bumps 0
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      set wanted [expr { ($column + $row) % 2 ? "VSS" : "VDD" }]
      if { $wanted ne $net_name || [list $column $row] eq $fuse } {
        continue
      }
      set middle_x [expr { ($bump_x + $column * $bump_pitch) * $dbu }]
      set middle_y [expr { ($bump_y + $row * $bump_pitch) * $dbu }]
      set nearest ""
      foreach point [dict keys [dict get $crossings $net_name]] {
        lassign $point x y
        set distance [expr { hypot($x - $middle_x, $y - $middle_y) }]
        if { $nearest eq "" || $distance < [lindex $nearest 0] } {
          set nearest [list $distance $x $y]
        }
      }
      if { [lindex $nearest 0] <= $bump_size * $dbu / 2 } {
        lassign $nearest distance x y
        puts $file "[um $x],[um $y],$bump_size,[expr { $net_name eq "VDD" ? $supply : 0.0 }]"
        incr bumps
      } else {
        puts "IR FAIL: the $net_name bump in column $column, row $row has no $net_name strap crossing under its pad"
      }
    }
  }
  close $file
  puts "IR: $bumps $net_name bumps in $out/bumps_$net_name.csv"
}

# find where the top feeds the tile
# The tile is fed where a via from the top's M7 lands on one of its M6 supply pins.
# The points are written in the tile's own coordinates.
set tile [$block findInst $::env(IR_TILE_INST)]
if { $tile eq "NULL" } {
  utl::error FLW 962 "IR: no instance $::env(IR_TILE_INST)"
}
set tile_box [$tile getBBox]
set tile_master [$tile getMaster]
set orientation [$tile getOrient]
if { $orientation ni {R0 MX MY R180} } {
  utl::error FLW 963 "IR: $::env(IR_TILE_INST) is placed $orientation, a tile is only mirrored"
}
foreach net_name {VDD VSS} {
  set pins {}
  foreach mterm [$tile_master getMTerms] {
    if { [$mterm getSigType] ne [expr { $net_name eq "VDD" ? "POWER" : "GROUND" }] } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      switch $orientation {
        R0 { set local [list [expr { $x - [$tile_box xMin] }] [expr { $y - [$tile_box yMin] }]] }
        MX { set local [list [expr { $x - [$tile_box xMin] }] [expr { [$tile_box yMax] - $y }]] }
        MY { set local [list [expr { [$tile_box xMax] - $x }] [expr { $y - [$tile_box yMin] }]] }
        R180 { set local [list [expr { [$tile_box xMax] - $x }] [expr { [$tile_box yMax] - $y }]] }
      }
      lassign $local local_x local_y
      foreach pin $pins {
        lassign $pin x_low y_low x_high y_high
        if { $local_x > $x_low && $local_x < $x_high && $local_y > $y_low && $local_y < $y_high } {
          dict set points $local 1
          break
        }
      }
    }
  }
  set file [open $out/feed_$net_name.csv w]
  foreach point [lsort -dictionary [dict keys $points]] {
    lassign $point x y
    puts $file "[um $x],[um $y],$::env(IR_FEED_SIZE),[expr { $net_name eq "VDD" ? $supply : 0.0 }]"
  }
  close $file
  puts "IR: [dict size $points] $net_name feed points of $::env(IR_TILE_INST) in $out/feed_$net_name.csv"
  if { [dict size $points] == 0 } {
    puts "IR FAIL: the top does not reach the $net_name pins of $::env(IR_TILE_INST)"
  }
}
