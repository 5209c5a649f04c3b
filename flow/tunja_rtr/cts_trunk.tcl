# Clock trunk of the top
# A root buffer at the band, above the clk pin, drives a spine to the band's centre. From there an H-tree
# of matched segments reaches one tap per tile column, midway between the column's two
# tiles, and each tap drives the two tile clock pins. The band's own tree, which the
# builder made, hangs on the centre as a branch of its own, and that branch is delayed
# until the top's flops are clocked with the tiles' registers. Every object is found by
# query, so a new floorplan needs no edit here.

set block [ord::get_db_block]
set ::trunk_dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so the procedures' settings are global.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::trunk_segment 80.0

proc trunk_microns { value } {
  expr {double($value) / $::trunk_dbu}
}

# place a buffer centred on a point and return its output net
proc trunk_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    error "flow: could not create $name"
  }
  set left [expr {round($x * $::trunk_dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $::trunk_dbu - [$master getHeight] / 2.0)}]
  $inst setOrient R0
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # name the net apart from its buffer, since a Verilog netlist can't hold both
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# centre of the lowest row over a point of the south edge
# The rows beside the tile rows are cut, so a buffer for a south pin stands at the band.
proc trunk_lowest_row { x } {
  set position [expr {round($x * $::trunk_dbu)}]
  set lowest {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $position && [$box xMax] >= $position
         && ($lowest eq {} || [$box yMin] < [$lowest yMin]) } {
      set lowest $box
    }
  }
  if { $lowest eq {} } {
    error "flow: no row over x $x um"
  }
  expr {([$lowest yMin] + [$lowest yMax]) / 2.0 / $::trunk_dbu}
}

# run a chain of buffers from one point to another, one every segment at most
# The chain turns once, upright first, and its last buffer stands on the end point.
proc trunk_chain { name from_x from_y to_x to_y input } {
  set upright [expr {abs($to_y - $from_y)}]
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$upright + $across}]
  set count [expr {max(1, int(ceil($length / $::trunk_segment - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / $count}]
    if { $along <= $upright } {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set y $to_y
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $upright)}]
    }
    set net [trunk_buffer ${name}_$step $::trunk_master $x $y $net]
  }
  return $net
}

# move every load of a net behind a new buffer at its driver, to delay them
proc trunk_push { net name } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set master $::delay_master
  set x [expr {[trunk_microns $x] + [trunk_microns [$master getWidth]] / 2}]
  set y [expr {[trunk_microns $y] + [trunk_microns [$master getHeight]] / 2}]
  set output [trunk_buffer $name $master $x $y $net]
  foreach iterm $loads {
    $iterm connect $output
  }
}

# find the tile clock pins by column
set tile_pins {}
foreach pair $::flow_tile_clocks {
  lassign $pair iterm net
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    error "flow: no shape for [[$iterm getInst] getName]/clk"
  }
  lappend tile_pins [list [trunk_microns $x] [trunk_microns $y] $iterm]
}
set columns {}
foreach pin [lsort -real -index 0 $tile_pins] {
  if { [llength $columns] && abs([lindex $pin 0] - [lindex $columns end 0 0]) < 5.0 } {
    lset columns end [concat [lindex $columns end] [list $pin]]
  } else {
    lappend columns [list $pin]
  }
}
if { [llength $columns] != 4 } {
  error "flow: the tile clock pins form [llength $columns] columns, expected 4"
}

# tap points of the H-tree
set column_taps {}
foreach column $columns {
  if { [llength $column] != 2 } {
    error "flow: a tile column has [llength $column] clock pins, expected 2"
  }
  lassign $column lower upper
  lappend column_taps [list [expr {([lindex $lower 0] + [lindex $upper 0]) / 2}] \
    [expr {([lindex $lower 1] + [lindex $upper 1]) / 2}]]
}
set pair_taps {}
foreach {first second} $column_taps {
  lappend pair_taps [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
    [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
}
lassign [lindex $pair_taps 0] west_x west_y
lassign [lindex $pair_taps 1] east_x east_y
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {($west_y + $east_y) / 2}]

# take the clk port's loads off its net
set port [$block findBTerm clk]
set port_net [$port getNet]
set band_loads {}
foreach iterm [$port_net getITerms] {
  lappend band_loads $iterm
  $iterm disconnect
}

# A weak input buffer on the port would drive the band's tree over a long wire.
foreach iterm $band_loads {
  set inst [$iterm getInst]
  if { [regexp {^BUFx([2-8]|4f|6f)_} [[$inst getMaster] getName]] } {
    puts "flow: [$inst getName] on the clk port becomes [$::delay_master getName]"
    $inst swapMaster $::delay_master
  }
}
set port_box [$port getBBox]
set root_x [trunk_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [trunk_lowest_row $root_x]

# root, spine and the two branches at the centre
set root [trunk_buffer clk_trunk_root $::trunk_master $root_x $root_y $port_net]
set centre [trunk_chain clk_trunk_spine $root_x $root_y $centre_x $centre_y $root]
set tiles [trunk_buffer clk_trunk_tiles $::trunk_master $centre_x $centre_y $centre]
set band [trunk_buffer clk_trunk_band $::trunk_master $centre_x $centre_y $centre]
foreach iterm $band_loads {
  $iterm connect $band
}

# H-tree to the column taps and the tile pins
set column 0
foreach pair_tap $pair_taps side {west east} first {0 2} {
  lassign $pair_tap pair_x pair_y
  set pair_net [trunk_chain clk_trunk_$side $centre_x $centre_y $pair_x $pair_y $tiles]
  foreach tap [lrange $column_taps $first [expr {$first + 1}]] {
    lassign $tap tap_x tap_y
    set tap_net [trunk_chain clk_trunk_column$column $pair_x $pair_y $tap_x $tap_y $pair_net]
    foreach pin [lindex $columns $column] {
      [lindex $pin 2] connect $tap_net
    }
    incr column
  }
}
foreach pair $::flow_tile_clocks {
  if { [[lindex $pair 0] getNet] == "NULL" } {
    error "flow: the trunk left [[[lindex $pair 0] getInst] getName]/clk unconnected"
  }
}
puts [format "flow: clock trunk from (%.1f, %.1f) to the centre (%.1f, %.1f), taps at %s" \
  $root_x $root_y $centre_x $centre_y [join [lmap tap $column_taps {
    format (%.1f,%.1f) {*}$tap }] " "]]

# read the tile's internal clock latency
# The routed tile's views have their clock tree path zeroed, since their arcs already
# hold it, and the figures stand in a file beside them, in ps.
set latency_file [open $::env(TILE_LIBS)/port_tile_slow.latency]
set latencies {}
foreach line [split [string trim [read $latency_file]] "\n"] {
  lassign $line kind value
  dict set latencies $kind [expr {$value * 1e-12}]
}
close $latency_file
if { ![dict exists $latencies mean] } {
  error "flow: the tile's latency file lacks its mean figure"
}
set tile_latency [dict get $latencies mean]

# mean late arrival at a list of pins
# A flop behind a gate whose enable is constant has no arrival, and it is left out.
proc trunk_mean_arrival { pins } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path eq "NULL" } {
      continue
    }
    set total [expr {$total + [$path arrival]}]
    incr count
  }
  if { $count == 0 } {
    error "flow: no clock arrival at any of [llength $pins] pins"
  }
  if { $count < [llength $pins] } {
    puts "flow: [expr {[llength $pins] - $count}] of [llength $pins] clock pins have no arrival"
  }
  expr {$total / $count}
}

# the top's flops and the tiles' clock pins
set flop_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { [regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]] } {
    lappend flop_pins $pin
  }
}
set tile_clock_pins [lmap pair $::flow_tile_clocks {
  get_pins [[[lindex $pair 0] getInst] getName]/clk
}]

# delay the earlier branch until the two meet within a step
# Each pushed buffer adds about one stage to its branch, so the count is judged again
# after every push.
# The SDC is read again in every round. It brings the clock port's driver and the
# derates, and defining the clocks afresh makes the timer trace the new trunk buffers as
# clock cells. Without it the trunk read 215 ps short at the tile pins, and the tiles
# were delayed where the band should have been (tunja_rtr_cts_6).
set ::clock_tree_built 1
set pushes 0
while { 1 } {
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set top_arrival [trunk_mean_arrival $flop_pins]
  set tile_arrival [expr {[trunk_mean_arrival $tile_clock_pins] + $tile_latency}]
  set gap [expr {$top_arrival - $tile_arrival}]
  puts [format "flow: top flops at %.1f ps, tile registers at %.1f ps (%.1f at the pins)" \
    [expr {$top_arrival * 1e12}] [expr {$tile_arrival * 1e12}] \
    [expr {($tile_arrival - $tile_latency) * 1e12}]]
  if { abs($gap) < 12e-12 || $pushes >= 30 } {
    break
  }
  incr pushes
  if { $gap < 0 } {
    trunk_push $band clk_trunk_band_delay$pushes
  } else {
    trunk_push $tiles clk_trunk_tiles_delay$pushes
  }
}
puts "flow: $pushes delay buffers balance the band against the tiles"

# root buffer of pclk
set pclk_port [$block findBTerm pclk]
set pclk_net [$pclk_port getNet]
set pclk_loads [$pclk_net getITerms]
foreach iterm $pclk_loads {
  $iterm disconnect
}
set pclk_box [$pclk_port getBBox]
set pclk_x [trunk_microns [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]]
set pclk_y [trunk_lowest_row $pclk_x]
set pclk_root [trunk_buffer pclk_trunk_root $::delay_master $pclk_x $pclk_y $pclk_net]
foreach iterm $pclk_loads {
  $iterm connect $pclk_root
}
global_connect

# the local port's registers near the mean clock arrival
source [file join [file dirname [info script]] cts_ports.tcl]
