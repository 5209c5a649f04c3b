# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]
set_thread_count $::env(NUM_CORES)

# load the routed database
puts "eco: reading $::env(FLOW_ODB)"
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)
# The scan flops are kept out of synthesis's map (flow/flow.mk), and that kept the repair
# from sizing them too: u_eject.show[2]_reg, an SDFHx1 with a 148 ps slew, drove the
# local port's output select to 82 loads behind two buffers, and local_out_flit[105]
# missed by 71.9 ps (tunja_rtr_route_10). The round may size scan flops up.
unset_dont_use [get_lib_cells */SDFH*]

# remove the fill
# The fill goes before any parasitics are estimated or read. Removed after them, on a
# database that an earlier round had routed, it left the estimator's state inconsistent,
# and repair_design stopped at once with EST-0104 (tunja_rtr_route_12's second round);
# removed first, the same database repaired (a scratch trial on that round's input).
remove_fillers

# read one SPEF for each corner
# Read once for both corners, the SPEF times the fast corner's hold a few ps off.
# Placement estimates come first, so that nets which the repair creates or changes get
# estimated wires; without them a new buffer's nets had none and read fast.
estimate_parasitics -placement
set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set estimated_caps [dict create]
foreach net [get_nets *] {
  dict set estimated_caps [get_full_name $net] [$net wire_capacitance $scene max]
}
foreach corner $::env(CORNERS) {
  puts "eco: reading $::env(FLOW_SPEF_DIR)/$corner.spef"
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}

# read the constraints
# The SDC is read after the parasitics, as sign-off does, so that the port budgets count
# from the routed tree's mean arrival. Slew and setup are repaired in the functional
# mode: the flow SDC times scan_en at the core clock, which no sign-off mode does, and
# its paths to 7,840 scan-enable pins took the top's round (tunja_rtr_eco_1). Hold is
# repaired on the flow SDC, whose free test controls time the shift paths too.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/eco_timing.tcl
read_constraints $::env(FLOW_SDC_FILE)

report_slack before

# time the nets that the repair changes as their routed neighbours are
# The repair estimates each net that it changes from placement. The top's routes detour
# round the band's congestion, so the nets on its violating paths carried 1.5 to 2.5
# times the estimated wire capacitance, and the round read +3.1 ps before its route and
# -195.6 ps after it (tunja_rtr_route_10). The estimate's wire resistance and
# capacitance are scaled, for the setup repairs, by the ratio of extracted to estimated
# wire capacitance over the nets that drive the violating setup paths of the first
# corner. Hold is repaired on the unscaled estimate, which a longer wire would flatter.
proc eco_wire_ratio { scene estimated_caps } {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set extracted 0.0
  set estimated 0.0
  dict for {name net} $nets {
    if { [dict exists $estimated_caps $name] } {
      set extracted [expr {$extracted + [$net wire_capacitance $scene max]}]
      set estimated [expr {$estimated + [dict get $estimated_caps $name]}]
    }
  }
  if { $estimated <= 0.0 } {
    return [list 1.0 [dict size $nets]]
  }
  return [list [expr {$extracted / $estimated}] [dict size $nets]]
}
set wire_resistance [est::wire_signal_resistance $scene]
set wire_capacitance [est::wire_signal_capacitance $scene]
proc eco_set_wire_rc { resistance capacitance } {
  set_wire_rc -signal -resistance [sta::resistance_sta_ui [expr {$resistance * 1e-6}]] \
    -capacitance [sta::capacitance_sta_ui [expr {$capacitance * 1e-6}]]
}
lassign [eco_wire_ratio $scene $estimated_caps] wire_ratio path_nets
set wire_scale [expr {min(3.0, max(1.0, $wire_ratio))}]
puts [format "eco: the %d nets of violating setup paths carry %.2f times their estimated wire\
  capacitance; changed nets are estimated at %.2f times the platform's wire" \
  $path_nets $wire_ratio $wire_scale]
eco_set_wire_rc [expr {$wire_resistance * $wire_scale}] [expr {$wire_capacitance * $wire_scale}]


# record cells and net pins
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# repair slew and capacitance
# The level's global-routing set-up of its route stage applies to the changed nets too.
if { [env_var_exists_and_non_empty FLOW_PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(FLOW_PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental
puts "eco: repairing slew and capacitance"
repair_design_helper
report_slack "after repair_design"

# repair setup by sizing and Vt swaps
# Only the nets that they touch lose their routes, so they go first.
puts "eco: repairing setup by sizing"
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_slack "after sizing"

# buffer where setup is still short
set margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin } {
  puts "eco: repairing setup by buffering"
  repair_timing_helper -setup -skip_gate_cloning -skip_buffer_removal
  report_slack "after buffering"
}

# repair hold
# Hold is repaired on the functional constraints first, where setup is met, so that the
# repair keeps setup slack. The flow constraints add the shift paths, whose setup they
# read as missed through scan_en; hold buffers placed there in one pass took the top
# from +3.0 to -19.0 ps in the functional mode (tunja_rtr_eco_3), so sizing follows.
puts "eco: repairing hold"
eco_set_wire_rc $wire_resistance $wire_capacitance
repair_timing_helper -hold
report_slack "after hold repair"
puts "eco: repairing hold on the flow constraints"
read_constraints $::env(PROJECT_SDC)
repair_timing_helper -hold
report_slack "after hold repair, flow constraints"
read_constraints $::env(FLOW_SDC_FILE)
if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin } {
  puts "eco: repairing setup by sizing after hold repair"
  eco_set_wire_rc [expr {$wire_resistance * $wire_scale}] [expr {$wire_capacitance * $wire_scale}]
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap
}
report_slack repaired

# list the changes
# A Vt swap keeps the cell's footprint and pins, so its nets keep their routes.
proc base_name { master } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set added 0
set resized 0
set swapped 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $cells $name] } {
    incr added
    dict set changed_cells $name 1
  } elseif { [lindex [dict get $cells $name] 0] ne $master } {
    if { [base_name [lindex [dict get $cells $name] 0]] eq [base_name $master] } {
      incr swapped
    } else {
      incr resized
      dict set changed_cells $name 1
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net] } {
    incr rewired
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $resized resized, $swapped Vt swaps, $rewired nets rewired"

# keep the routed database when nothing changed
if { $added == 0 && $removed == 0 && $resized == 0 && $swapped == 0 && $rewired == 0 } {
  puts "eco: no change, copying $::env(FLOW_ODB) to $::env(FLOW_ECO_ODB)"
  file copy -force $::env(FLOW_ODB) $::env(FLOW_ECO_ODB)
  puts "eco: done in [expr {[clock seconds] - $start}] s"
  exit
}

# connect the supplies of new cells
global_connect

# legalize new and resized cells only
# Every cell that keeps its width is locked, Vt swaps included, so the placer moves only
# new and wider cells, and no other net loses its routes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name] } {
    continue
  }
  set before [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
  if { [$before getWidth] == [[$inst getMaster] getWidth] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# add the cells that the placer moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $changed_cells $name] || ![dict exists $cells $name] } {
    continue
  }
  lassign [dict get $cells $name] master location orient
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    incr moved
    dict set changed_cells $name 1
  }
}
puts "eco: $moved more cells moved by the placer"

# unroute the nets whose pins changed or moved
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set touched [expr {![dict exists $pins [$net getName]]
    || [dict get $pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if { [dict exists $changed_cells [[$iterm getInst] getName]] } {
      set touched 1
      break
    }
  }
  set wire [$net getWire]
  if { $touched && $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $unrouted nets unrouted"

# route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
if { [env_var_exists_and_non_empty FLOW_POST_GLOBAL_ROUTE_TCL] } {
  source $::env(FLOW_POST_GLOBAL_ROUTE_TCL)
}

# give port nets that detour over the tiles straight guides (eco_ports.tcl)
source $::env(PROJECT_ROOT)/flow/common/eco_ports.tcl
set straightened [eco_straighten_port_nets 10000 $::env(OBJECTS_DIR)/eco_ports.guide]
puts "eco: [llength $straightened] port nets unrouted for straight routes"

# keep the repaired and globally routed database
# If the route below stops on a pin without an access point, the round routes this copy
# again in a session of its own (eco_route.tcl, flow/eco.mk): a second call in the session
# that stopped began at 36,828 violations and held at 16,214 for 15 passes
# (tunja_rtr_route_13's first round).
puts "eco: writing $::env(FLOW_ECO_REPAIRED_ODB)"
write_db $::env(FLOW_ECO_REPAIRED_ODB)

# route in detail, fill, write and time the round
set ::eco_in_session 1
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
