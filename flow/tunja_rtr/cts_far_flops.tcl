# Hang far flops on a nearer leaf

# find the leaf buffers of each branch
# The builder names a leaf buffer after its branch (clkbuf_leaf_44_clk_regs), and the
# leaves of one branch are balanced to one another.
set far_block [ord::get_db_block]
set far_leaves [dict create]
foreach inst [$far_block getInsts] {
  if { [regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> branch] } {
    dict lappend far_leaves $branch [[$inst findITerm Y] getNet]
  }
}

# move each flop that stands over 60 um from its leaf buffer to the nearest leaf
# The builder can cluster a flop with others far away: on tunja_rtr_route_14 one flop
# stood 91.1 um from its leaf buffer, and its clock pin saw 74.4 ps of slew at TT against
# the 60 ps limit, with another leaf of its branch 7.3 um away.
set far_moved 0
foreach inst [$far_block getInsts] {
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set driver_name [[[$net getFirstOutput] getInst] getName]
  if { ![regexp {^clkbuf_leaf_\d+_(.+)$} $driver_name -> branch] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [flow_driver_distance $net $x $y]
  if { [ord::dbu_to_microns $distance] <= 60.0 } {
    continue
  }
  set nearest $net
  foreach leaf [dict get $far_leaves $branch] {
    set leaf_distance [flow_driver_distance $leaf $x $y]
    if { $leaf_distance < $distance } {
      set nearest $leaf
      set distance $leaf_distance
    }
  }
  if { $nearest == $net } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $nearest
  incr far_moved
  puts "flow: [$inst getName]/CLK moved from [$net getName] to [$nearest getName]\
    ([format %.1f [ord::dbu_to_microns $distance]] um)"
}
puts "flow: $far_moved far flops hung on a nearer leaf"
