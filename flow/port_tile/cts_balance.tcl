# Tile clock tree balance

set block [ord::get_db_block]

# find the root gate and the head of the ungated branch on the pin's net
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    set ::clock_root [$iterm getInst]
  } else {
    set ::clock_head [$iterm getInst]
  }
}
set head $::clock_head
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the branch that clocks a register, found up its clock net
proc clock_branch_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { $cell eq $::clock_root } {
      return gated
    }
    if { $cell eq $::clock_head } {
      return ungated
    }
    set input [$cell findITerm A]
    if { $input eq "NULL" } {
      set input [$cell findITerm CLK]
    }
    set net [$input getNet]
  }
  return none
}

# the latest arrival of a rising clock edge at a pin, in ps
proc late_latency { pin } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  expr {$latest * 1e12}
}

# mean late latency of each branch
proc branch_means { registers } {
  sta::worst_slack_cmd max
  set sums {gated 0.0 ungated 0.0}
  set counts {gated 0 ungated 0}
  dict for {name branch} $registers {
    dict set sums $branch [expr {[dict get $sums $branch] + [late_latency $name/CLK]}]
    dict incr counts $branch
  }
  list [expr {[dict get $sums gated] / [dict get $counts gated]}] \
    [expr {[dict get $sums ungated] / [dict get $counts ungated]}]
}

# sort the registers by branch
set registers {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set branch [clock_branch_of $inst]
    if { $branch ne "none" } {
      dict set registers [$inst getName] $branch
    }
  }
}

# delay the ungated branch to the gated one
# The datapath passes two gates and the ungated branch none, so the ungated registers
# would be clocked about 60 ps early. Buffers go in series at the head of the branch
# until its mean arrival is within half a buffer of a target 25 ps ahead of the
# datapath's. Routed wires took the datapath's mean down by about 25 ps more than the
# branch's, whose delay is mostly in its buffers, and balanced to the datapath's own
# estimate the branch was clocked 14 ps late (port_tile_route_4).
set location [$head getLocation]
set offset 25.0
set step 20.0
set previous ""
for { set stage 1 } { $stage <= 8 } { incr stage } {
  lassign [branch_means $registers] gated ungated
  puts [format "flow: mean clock arrival %.1f ps gated, %.1f ps ungated" $gated $ungated]
  if { $previous ne "" } {
    set step [expr {$ungated - $previous}]
  }
  if { $gated - $offset - $ungated < $step / 2 } {
    break
  }
  set previous $ungated
  set output [[$head findITerm Y] getNet]
  set net [odb::dbNet_create $block "clock_branch_delay_$stage"]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $delay_master "clock_branch_delay_buffer_$stage"]
  [$head findITerm Y] disconnect
  [$head findITerm Y] connect $net
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  set head $delay
  detailed_placement
  estimate_parasitics -placement
}

# clock the credit pulse registers from the head of the ungated branch
# The tile's credit pulses start the top's worst paths, which cross the band to the
# allocator and pass both of its arbiters (tunja_rtr_route_16). Their registers skip the
# branch's delay buffers and tree, so they launch over 100 ps earlier. Their loads are the
# output pins and the scan chain, and the hold repair after this step mends the chain.
set early_net [[$::clock_head findITerm Y] getNet]
set early 0
foreach inst [$block getInsts] {
  if { [string match {credit_pulse*_reg} [$inst getName]] } {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $early_net
    incr early
  }
}
if { $early == 0 } {
  error "flow: no credit pulse register found to clock early"
}
puts "flow: $early credit pulse registers clocked from [$early_net getName]"
estimate_parasitics -placement

# repair the nets that the split gates lengthened
# Every copy of a fine gate takes its SE from the scan_en net of the gate it was split
# from, so those nets now reach across the tile, and no later step of the flow repairs
# slew. Left alone, 30 pins missed the 320 ps slew limit at SS after routing
# (port_tile_route_5), so the repair keeps a margin for routed wires.
repair_design -slew_margin 20 -cap_margin 20
