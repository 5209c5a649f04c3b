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

# list the buffered nets below a clock net
# Only buffers are followed, so a register file never ends up behind an inverter or
# another gate.
proc flow_buffered_nets { clock_net } {
  set nets {}
  set pending [list $clock_net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend nets [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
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

# timer pin of a database pin
proc flow_pin { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late rising arrival at a pin, in seconds
proc flow_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return {}
  }
  $path arrival
}

# time the tree as it stands
# The SDC is read again, so that the timer traces the moved gates as clock cells.
proc flow_time_tree {} {
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# join the memory pins to their gates
foreach pair $::flow_memory_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

# move each gate beside its memory's clock pin and size it up
# An ICGx1 left where the placer put it drove the memory pin over a long wire with a
# 380 ps slew and 205 ps of delay (tunja_rtr_cts_4). Into the 25 fF clock pin an ICGx3
# of RVT still takes about 80 ps at SS and ICGx8DC of LVT about 35 ps, and each
# picosecond of the gate must be found higher up the tree, so the gate is ICGx8DC.
# The flow legalizes it afterwards.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set memory_gates {}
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
  $gate swapMaster $strong_gate
  set x [expr {[$memory_box xMin] - 2 * [$strong_gate getWidth]}]
  set y [expr {$found ? $pin_y : ([$memory_box yMin] + [$memory_box yMax]) / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set memory_gates [$gate getName] $iterm
}

# hang each gate on its nearest leaf first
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
}
flow_time_tree

# aim each register file at the mean arrival of the flops it exchanges data with
# A gate is hung earlier than its leaf only as far as setup at its enable and at the
# memory inputs on its clock allows. Those paths had the leaf's late clock to spend,
# and the setup repair after the tree is capped.
set setup_margin 20e-12
set memory_targets {}
set gate_plans {}
foreach pair $::flow_memory_gates {
  lassign $pair gate_clock clock_net
  set gate [$gate_clock getInst]
  set memory_pin [flow_pin [dict get $memory_gates [$gate getName]]]
  set memory [$memory_pin instance]
  set memory_name [get_full_name $memory]
  if { ![dict exists $memory_targets $memory_name] } {
    set data_pins {}
    foreach pin [get_pins -of_objects $memory] {
      if { ![sta::is_clock $pin] } {
        lappend data_pins $pin
      }
    }
    set flops {}
    foreach pin [concat [get_fanin -to $data_pins -startpoints_only -flat] \
                   [get_fanout -from $data_pins -endpoints_only -flat]] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [$pin instance]
      if { [regexp {^(DFF|SDF)} [get_property $inst ref_name]] } {
        dict set flops [get_full_name $inst] 1
      }
    }
    set arrivals {}
    foreach flop [dict keys $flops] {
      set arrival [flow_arrival [get_pins $flop/CLK]]
      if { $arrival ne {} } {
        lappend arrivals $arrival
      }
    }
    if { ![llength $arrivals] } {
      error "flow: no clocked flop exchanges data with $memory_name"
    }
    dict set memory_targets $memory_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  # find the worst setup at the enable and the memory inputs
  # The write pins start with w and the read pins with r, like their clocks.
  set gate_pin [flow_pin $gate_clock]
  set memory_pin_name [get_property $memory_pin lib_pin_name]
  set captured [get_pins [get_full_name [$gate_pin instance]]/ENA]
  foreach pin [get_pins -of_objects $memory] {
    set pin_name [get_property $pin lib_pin_name]
    if { [get_property $pin direction] eq "input" && ![sta::is_clock $pin]
         && [string index $pin_name 0] eq [string index $memory_pin_name 0] } {
      lappend captured $pin
    }
  }
  set setup_slack 1e-9
  set worst_path [lindex [find_timing_paths -path_delay max -to $captured] 0]
  if { $worst_path ne "" } {
    set setup_slack [expr {[get_property $worst_path slack] * 1e-12}]
  }

  # note the gate's delay and its earliest clock
  set gate_arrival [flow_arrival $gate_pin]
  dict set gate_plans [$gate getName] [dict create sink_pin $memory_pin \
    target [dict get $memory_targets $memory_name] \
    gate_delay [expr {[flow_arrival $memory_pin] - $gate_arrival}] \
    earliest [expr {$gate_arrival - max(0.0, $setup_slack - $setup_margin)}] \
    offset 0.0 setup_slack $setup_slack]
}

# clock arrival at a gate hung on a net
# The branch is taken on M5 (19 ohm and 0.17 fF a micron), so its delay grows with the
# square of its length. The linear term holds the gate pins and the driver.
proc flow_gate_arrival { net x y } {
  set driver_arrival [flow_arrival [flow_pin [$net getFirstOutput]]]
  if { $driver_arrival eq {} } {
    return {}
  }
  set distance [ord::dbu_to_microns [flow_driver_distance $net $x $y]]
  expr {$driver_arrival + 0.17e-12 * $distance + 1.7e-15 * $distance * $distance}
}

# hang a clock driver on the net that clocks its sink nearest its target
# The driver's input pin moves to one of the nets, and the plan gives the sink pin whose
# clock counts, its target arrival, the driver's delay from input to sink, the offset of
# the estimate and the earliest arrival allowed at the input. Nets farther than the reach
# are passed over, so that the branch stays short enough for its placement estimate to
# hold. A driver moves only if the new net promises to halve its miss, and of two nets
# that promise about the same the nearer one wins.
proc flow_hang_driver { input nets reach plan } {
  lassign [[$input getInst] getLocation] x y
  set current [$input getNet]
  set current_error [expr {abs([flow_arrival [dict get $plan sink_pin]] - [dict get $plan target])}]
  set best $current
  set best_error 1e12
  set best_score 1e12
  foreach net $nets {
    set distance [ord::dbu_to_microns [flow_driver_distance $net $x $y]]
    if { $distance > $reach } {
      continue
    }
    set arrival [flow_gate_arrival $net $x $y]
    if { $arrival eq {} || $arrival < [dict get $plan earliest] } {
      continue
    }
    set error [expr {abs($arrival + [dict get $plan gate_delay] + [dict get $plan offset] \
      - [dict get $plan target])}]
    set score [expr {$error + 0.05e-12 * $distance}]
    if { $score < $best_score } {
      set best $net
      set best_error $error
      set best_score $score
    }
  }
  if { $best == $current || $best_error > $current_error / 2 } {
    return 0
  }
  $input connect $best
  return 1
}

# hang clock drivers in two passes
# Each entry of the dictionary holds a driver's input pin, its candidate nets, its reach
# and its plan. The second pass corrects each driver by its first miss, which holds what
# the estimate leaves out, such as the slower edge at the driver and the added load on
# the net. The plans come back with their offsets.
proc flow_hang_drivers { drivers tolerance what } {
  foreach round {1 2} {
    set moved 0
    dict for {name entry} $drivers {
      lassign $entry input nets reach plan
      if { $round == 2 } {
        lassign [[$input getInst] getLocation] x y
        set arrival [expr {[flow_gate_arrival [$input getNet] $x $y] + [dict get $plan gate_delay]}]
        set sink_arrival [flow_arrival [dict get $plan sink_pin]]
        if { abs($sink_arrival - [dict get $plan target]) <= $tolerance } {
          continue
        }
        dict set plan offset [expr {$sink_arrival - $arrival}]
        dict set drivers $name [list $input $nets $reach $plan]
      }
      incr moved [flow_hang_driver $input $nets $reach $plan]
    }
    puts "flow: pass $round moved $moved $what"
    if { $moved } {
      flow_time_tree
    }
  }
  return $drivers
}

# hang the register-file gates within 70 um
set gate_entries {}
foreach pair $::flow_memory_gates {
  lassign $pair gate_clock clock_net
  set name [[$gate_clock getInst] getName]
  dict set gate_entries $name [list $gate_clock [flow_buffered_nets $clock_net] 70.0 \
    [dict get $gate_plans $name]]
}
set gate_entries [flow_hang_drivers $gate_entries 10e-12 "register-file gates"]

# report where the register files landed
foreach pair $::flow_memory_gates {
  lassign $pair gate_clock clock_net
  set name [[$gate_clock getInst] getName]
  set plan [lindex [dict get $gate_entries $name] 3]
  set net [$gate_clock getNet]
  lassign [[$gate_clock getInst] getLocation] x y
  puts [format "flow: gate %s on %s, %.1f um away, clocks its memory at %.1f ps for flops at\
    %.1f ps (setup slack %.1f ps on its leaf)" $name [$net getName] \
    [ord::dbu_to_microns [flow_driver_distance $net $x $y]] \
    [expr {[flow_arrival [dict get $plan sink_pin]] * 1e12}] \
    [expr {[dict get $plan target] * 1e12}] [expr {[dict get $plan setup_slack] * 1e12}]]
}

puts "flow: joined [llength $::flow_memory_clocks] register-file clock pins and\
  [llength $::flow_memory_gates] of their gates"
