# Registers on port paths near the mean clock arrival
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival.
# The band's tree reaches the local port's registers, which stand at the west end of the
# band, through its longest branches, and tunja_rtr_route_10 clocked 22 of them up to
# 68.4 ps after the mean at SS (u_inject.lane_flits on clknet_leaf_25 to _27 of
# clk_regs). cts_trunk.tcl sources this file last, once its trunk stands, and the
# procedures of cts_memories_join.tcl are used.
#
# Each ungated flop on a port path whose clock the estimate puts more than 25 ps from the
# mean of the top's flops joins a group of such flops on its leaf net within 20 um, and
# each group gets a clock buffer of its own at its centre. The buffer is then hung on the
# net of the band's tree, within 80 um, that clocks its flops nearest the mean. Hung
# there without a buffer, 23 flops took their clock over up to 80 um of wire and reached
# 98.6 ps of clock-pin slew at TT against 60 ps (tunja_rtr_route_11).

set block [ord::get_db_block]
set band_net [$block findNet clk_trunk_band_out]
if { $band_net == "NULL" } {
  error "flow: no band branch (clk_trunk_band_out) to hang port registers on"
}
set ::port_tolerance 25e-12
set ::port_reach 80.0
set ::port_group_reach 20.0
set ::port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# ungated nets of the band's tree, and the flops on them
set tree_nets [flow_buffered_nets $band_net]
set tree_names {}
foreach net $tree_nets {
  dict set tree_names [$net getName] $net
}

# the mean late arrival of the top's flops on clk
flow_time_tree
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { ![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]] } {
    continue
  }
  set arrival [flow_arrival $pin]
  if { $arrival ne {} } {
    lappend arrivals $arrival
  }
}
if { ![llength $arrivals] } {
  error "flow: no clock arrival at the top's flops"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# flops on the local port's paths
# The link ports reach the tiles, so the top's flops on port paths are the local port's.
set local_ports [get_ports {local_*}]
set port_pins [concat [get_fanout -from $local_ports -endpoints_only -flat] \
  [get_fanin -to $local_ports -startpoints_only -flat]]
set port_flops {}
foreach pin $port_pins {
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [$inst getName]
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  if { $net == "NULL" || ![dict exists $tree_names [$net getName]] } {
    continue
  }
  dict set port_flops $name $clock_iterm
}

# count the flops on port paths later and earlier than the tolerance, and the worst
proc flow_port_spread { port_flops mean } {
  set late 0
  set early 0
  set worst 0.0
  dict for {name clock_iterm} $port_flops {
    set arrival [flow_arrival [flow_pin $clock_iterm]]
    if { $arrival eq {} } {
      continue
    }
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if { $arrival > $mean + $::port_tolerance } {
      incr late
    } elseif { $arrival < $mean - $::port_tolerance } {
      incr early
    }
  }
  list $late $early $worst
}
lassign [flow_port_spread $port_flops $mean] late early worst
puts [format "flow: %d flops on port paths, mean of the top's flops %.1f ps, %d later and %d\
  earlier than %.0f ps from it" [dict size $port_flops] [expr {$mean * 1e12}] $late $early \
  [expr {$::port_tolerance * 1e12}]]

# group the flops that miss by leaf net and place
# A group takes a flop within the reach of its first flop, along both axes together.
set groups {}
dict for {name clock_iterm} $port_flops {
  set arrival [flow_arrival [flow_pin $clock_iterm]]
  if { $arrival eq {} || abs($arrival - $mean) <= $::port_tolerance } {
    continue
  }
  lassign [[$clock_iterm getInst] getLocation] x y
  set net_name [[$clock_iterm getNet] getName]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_net seed_x seed_y members
    if { $group_net eq $net_name && [ord::dbu_to_microns [expr {abs($x - $seed_x) + \
           abs($y - $seed_y)}]] <= $::port_group_reach } {
      lset groups $index 3 [concat $members [list $clock_iterm]]
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend groups [list $net_name $x $y [list $clock_iterm]]
  }
}

# give each group a buffer at its centre, on the flops' present net
set buffers {}
set index 0
foreach group $groups {
  lassign $group net_name seed_x seed_y members
  set sum_x 0.0
  set sum_y 0.0
  foreach clock_iterm $members {
    lassign [$clock_iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set output [trunk_buffer clk_port_$index $::port_master \
    [trunk_microns [expr {$sum_x / $count}]] [trunk_microns [expr {$sum_y / $count}]] \
    [$block findNet $net_name]]
  foreach clock_iterm $members {
    $clock_iterm connect $output
  }
  lappend buffers [list [$block findInst clk_port_$index] $members]
  incr index
}
flow_time_tree

# plans to hang each buffer on the net that clocks its flops nearest the mean
# The flop of the group whose clock is nearest the group's mean stands for the group.
proc flow_port_entries { buffers tree_nets mean reach } {
  set entries {}
  foreach pair $buffers {
    lassign $pair buffer members
    set member_arrivals [lmap clock_iterm $members { flow_arrival [flow_pin $clock_iterm] }]
    set group_mean [expr {[tcl::mathop::+ {*}$member_arrivals] / [llength $member_arrivals]}]
    set sink {}
    foreach clock_iterm $members arrival $member_arrivals {
      if { $sink eq {} || abs($arrival - $group_mean) < abs($sink_arrival - $group_mean) } {
        set sink [flow_pin $clock_iterm]
        set sink_arrival $arrival
      }
    }
    set input [$buffer findITerm A]
    dict set entries [$buffer getName] [list $input $tree_nets $reach [dict create \
      sink_pin $sink target $mean \
      gate_delay [expr {$sink_arrival - [flow_arrival [flow_pin $input]]}] \
      earliest 0.0 offset 0.0]]
  }
  return $entries
}
flow_hang_drivers [flow_port_entries $buffers $tree_nets $mean $::port_reach] 10e-12 \
  "buffers of port-path flops"

# move each buffer halfway to its net's driver
# Hung at their groups' centres, tunja_rtr_route_12's buffers took their clock over 40 to
# 76 um of wire from their nets' drivers, and their inputs saw 37.9 to 117.8 ps of slew at
# SS, against the 60 ps that sign-off allows clock pins at TT (a scratch check of that
# run's tree). A buffer more than 30 um from its net's driver moves halfway to it, so that
# it drives half of that wire itself, and may then be hung again on a net whose driver
# stands within 30 um of its new place. The flops stay where they are. The midpoint of two
# places in the band is in the band; the stage's detailed placement legalizes it.
set ::port_near 30.0
set moved 0
foreach pair $buffers {
  set buffer [lindex $pair 0]
  set net [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  if { [ord::dbu_to_microns [flow_driver_distance $net $x $y]] <= $::port_near } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  incr moved
}
puts "flow: moved $moved buffers of port-path flops halfway to their nets' drivers"
if { $moved } {
  flow_time_tree
  flow_hang_drivers [flow_port_entries $buffers $tree_nets $mean $::port_near] 10e-12 \
    "moved buffers of port-path flops"
}

# report the groups and the spread that is left
foreach pair $buffers {
  lassign $pair buffer members
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y
  puts [format "flow: %s drives %d flops from %s, %.1f um away" [$buffer getName] \
    [llength $members] [[$input getNet] getName] \
    [ord::dbu_to_microns [flow_driver_distance [$input getNet] $x $y]]]
}
lassign [flow_port_spread $port_flops $mean] late early worst
puts [format "flow: %d buffers for port-path flops; flops on port paths within %.1f ps of\
  the mean, %d later and %d earlier than %.0f ps from it" [llength $buffers] \
  [expr {$worst * 1e12}] $late $early [expr {$::port_tolerance * 1e12}]]
