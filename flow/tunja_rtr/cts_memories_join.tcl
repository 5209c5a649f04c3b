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

# join the memory pins to their gates
foreach pair $::flow_memory_clocks {
  lassign $pair iterm net
  $iterm connect $net
}
puts "flow: joined [llength $::flow_memory_clocks] register-file clock pins and\
  [llength $::flow_memory_gates] of their gates"
