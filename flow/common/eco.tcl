# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]
set_thread_count $::env(NUM_CORES)

# load the routed database with both corners
puts "eco: reading $::env(FLOW_ODB)"
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)

# extract the routed database in a session of its own
# Extraction in the ECO's own session left the detailed router with 320,000 violations
# on the old routes, where a SPEF read from a file left 245.
define_process_corner -ext_model_index 0 X
if { [env_var_exists_and_non_empty FLOW_ECO_EXTRACT] } {
  puts "eco: extracting parasitics into $::env(FLOW_SPEF_DIR)"
  file mkdir $::env(FLOW_SPEF_DIR)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) {
    write_spef $::env(FLOW_SPEF_DIR)/$corner.spef
  }
  exit
}

# Parasitics come from the detailed routes, one SPEF read for each corner. Read only
# once, the SPEF times the fast corner's hold a few ps off.
proc read_parasitics { stage } {
  if { $stage eq "before" } {
    set folder $::env(FLOW_SPEF_DIR)
    foreach corner $::env(CORNERS) {
      puts "eco: reading $folder/$corner.spef"
      read_spef -corner $corner $folder/$corner.spef
    }
    return
  }
  puts "eco: extracting parasitics $stage the ECO"
  set spef $::env(OBJECTS_DIR)/eco_$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack { stage } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "eco: slack %s, setup %.1f ps (tns %.1f ps), hold %.1f ps" $stage $setup $tns $hold]
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
      if { $path eq "" } {
        continue
      }
      puts [format "eco: slack %s, %s %s %.1f ps at %s" $stage $corner $delay \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Read the SDC after the parasitics, as sign-off does, so that the port budgets count
# from the routed tree's mean arrival.
read_parasitics before
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
report_slack before

# remove the fill
remove_fillers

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

# repair setup, then hold
# Rebuffering and buffer removal build their trees from global routes, which a routed
# database holds only as guides. They stopped there (RSZ-0074) or crashed, so setup is
# repaired by sizing and swaps alone.
global_route -start_incremental
puts "eco: repairing setup"
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "eco: repairing hold"
repair_timing_helper -hold
report_slack repaired

# legalize new and resized cells only
# Every cell that keeps its master is locked, so the placer moves only the cells that
# the repair added or resized, and no other net loses its routes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {
    [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
    && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
  } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# find the cells that are new, resized or moved
set added 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells $name] } {
    incr added
    dict set changed_cells $name 1
  } elseif { [dict get $cells $name] ne $now } {
    dict set changed_cells $name 1
  }
}
puts "eco: $added cells added, [expr {[dict size $changed_cells] - $added}] resized or moved"

# unroute the nets whose pins changed or moved
# The repair already drops the routes of the nets it edits, so this catches the nets of
# cells that only the placer moved.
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
set open 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 0 } {
    incr open
  }
}
puts "eco: $unrouted nets unrouted here, $open nets to route"

# route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# route in detail
# A cell that the placer moved can leave an untouched neighbour's pin without an access
# point (DRT-1231). The router then stops, so that net is unrouted too and the route is
# run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
for { set attempt 1 } { 1 } { incr attempt } {
  puts "eco: detailed route, attempt $attempt"
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { $stuck eq "" || $attempt == 3 } {
    error "eco: detailed route failed: $message"
  }
  foreach { line pin } $stuck {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "eco: no access to $pin, unrouting [$net getName]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
puts "eco: detailed route left $violations violations"
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
puts "eco: [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] nets break antenna rules"

# fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

# write the routed database
puts "eco: writing $::env(FLOW_ECO_ODB)"
write_db $::env(FLOW_ECO_ODB)

# report slack on the new routes
read_parasitics after
report_slack after
puts "eco: done in [expr {[clock seconds] - $start}] s"
