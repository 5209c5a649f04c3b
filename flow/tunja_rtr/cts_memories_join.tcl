# Join the register-file clocks again

# list the leaf nets of the tree below a clock net
# A leaf net here clocks at least one flop. The builder also makes shallow leaves for
# gates, about 300 ps ahead of the flops, so those are passed over.
proc flow_leaf_nets { clock_net } {
  set leaves {}
  set pending [list $clock_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        set leaf 1
      }
    }
    if { $leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

# distance from a gate to the driver of a net
proc flow_driver_distance { net x y } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  expr {abs($driver_x - $x) + abs($driver_y - $y)}
}

# join the memory pins to their gates
foreach pair $::flow_memory_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

# move each gate beside its memory's clock pin and size it up
# An ICGx1 left where the placer put it drove the memory pin over a long wire with a
# 380 ps slew and 205 ps of delay (tunja_rtr_cts_4). The flow legalizes it afterwards.
set strong_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
foreach pair $::flow_memory_clocks {
  lassign $pair iterm net
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set gate [$driver getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set memory_box [[$iterm getInst] getBBox]
  set x [expr {[$memory_box xMin] - 3 * [[$gate getMaster] getWidth]}]
  set y [expr {$found ? $pin_y : ([$memory_box yMin] + [$memory_box yMax]) / 2}]
  $gate swapMaster $strong_gate
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# hang each gate on the nearest leaf net of its clock
foreach pair $::flow_memory_gates {
  lassign $pair gate_clock clock_net
  lassign [[$gate_clock getInst] getLocation] x y
  set best $clock_net
  set best_distance 1e12
  foreach net [flow_leaf_nets $clock_net] {
    set distance [flow_driver_distance $net $x $y]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $gate_clock connect $best
  puts [format "flow: gate %s on %s, %.1f um from its driver" \
    [[$gate_clock getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

puts "flow: joined [llength $::flow_memory_clocks] register-file clock pins and\
  [llength $::flow_memory_gates] of their gates"
