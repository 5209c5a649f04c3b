# Flops far from their leaf clock buffer
#
# The tree builder hung grant_vc[22]_reg on clknet_leaf_44_clk_regs, whose buffer and
# three other flops stand 80 um east: 122.7 um of clock wire, and 74.4 ps of clock-pin
# slew at TT against 60 ps (sign-off of tunja_rtr_route_14 without its ECO). That flop was
# 91.1 um from its leaf buffer; no other flop on a leaf net stood more than 55 um from
# its buffer. The ECO leaves routed clock nets alone, so such a flop is moved here to the
# nearest leaf buffer of the same branch (the leaf nets of one branch end in the same
# name, such as _clk_regs, and are balanced to one another). The repair that follows
# times the flop on its new clock, and both leaf nets are routed again.

# Returns the names of the leaf nets that lost or gained a flop.
proc eco_rehang_far_flops { limit } {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> branch] } {
      dict lappend leaves $branch $inst
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$driver getName] -> branch] } {
      continue
    }
    lassign [$clock_pin getAvgXY] ok x y
    lassign [[$driver findITerm Y] getAvgXY] ok driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if { $distance <= $limit } {
      continue
    }
    set nearest $driver
    set nearest_distance $distance
    foreach leaf [dict get $leaves $branch] {
      lassign [[$leaf findITerm Y] getAvgXY] ok leaf_x leaf_y
      set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if { $leaf_distance < $nearest_distance } {
        set nearest $leaf
        set nearest_distance $leaf_distance
      }
    }
    if { $nearest eq $driver } {
      continue
    }
    set new_net [[$nearest findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $new_net
    puts [format "eco: %s/CLK moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
      [$net getName] [expr {$distance / 1000.0}] [$new_net getName] \
      [expr {$nearest_distance / 1000.0}]]
    lappend changed [$net getName] [$new_net getName]
  }
  return [lsort -unique $changed]
}
