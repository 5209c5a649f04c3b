# Flat timing across the hierarchy

source [file join [file dirname [info script]] liberty.tcl]

proc fail { message } {
  puts stderr "hier: FAIL $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input { name } {
  set path [setting $name]
  if { ![file exists $path] } {
    fail "missing input $path ($name)"
  }
  return $path
}

set corner [setting HIER_CORNER]
set top [setting HIER_TOP]
set tile [setting HIER_TILE]
set out [setting HIER_OUT]
set path_count [setting HIER_PATHS]
set violator_count [setting HIER_VIOLATORS]
file mkdir $out
set started [clock seconds]

proc progress { message } {
  puts [format "hier: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
  flush stdout
}

# read the views of this corner
if { [catch { corner_liberty $corner } files] } {
  fail $files
}
foreach file $files {
  read_liberty $file
}
if { abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15 } {
  fail "the timing views do not use ps"
}
progress "read [llength $files] timing views at the $corner corner"

# read both netlists and link the top
read_verilog [input HIER_TILE_NETLIST]
read_verilog [input HIER_TOP_NETLIST]
if { ![link_design $top] } {
  fail "can't link $top"
}
set tiles {}
foreach inst [get_cells *] {
  if { [get_property $inst ref_name] eq $tile } {
    lappend tiles [get_full_name $inst]
  }
}
if { [llength $tiles] == 0 } {
  fail "$top holds no instance of $tile"
}
progress "linked $top with [llength $tiles] tiles: [join $tiles { }]"

# check that every leaf cell has a timing view
set leaves 0
set missing {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  incr leaves
  if { [$inst liberty_cell] eq "NULL" } {
    lappend missing "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] cells without a timing view, such as [join [lrange $missing 0 4] {, }]"
}
progress "$leaves leaf cells, all with a timing view"

# read the top's parasitics and each tile's under its instance
read_spef [input HIER_TOP_SPEF]
set tile_spef [input HIER_TILE_SPEF]
foreach name $tiles {
  read_spef -path $name $tile_spef
}

# find the drivers left without parasitics
# Extraction leaves out a net with no load, such as an unused input, so only drivers
# with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "can't read the parasitic annotation report: $annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    fail "the annotation report names $name, which is not in the design"
  }
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    if { [[$pins next] is_load] } {
      lappend bare $name
      break
    }
  }
  $pins finish
}
progress "parasitics read, $unannotated drivers unannotated, [llength $bare] of them with a load"

# read the constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc [input HIER_SDC]
set_propagated_clock [all_clocks]
progress "constraints read"

set figures [open $out/figures.txt w]
proc figure { name value } {
  puts $::figures "$name $value"
  flush $::figures
}
figure corner $corner
foreach name {HIER_TILE_NETLIST HIER_TOP_NETLIST HIER_TILE_SPEF HIER_TOP_SPEF HIER_SDC} {
  figure input $::env($name)
}
figure tiles [llength $tiles]
figure leaf_cells $leaves
figure unannotated_drivers $unannotated
figure unannotated_loaded_drivers [llength $bare]
if { [llength $bare] > 0 } {
  figure unannotated_loaded_sample [lrange $bare 0 3]
}

proc ps { seconds } {
  format %.1f [expr {$seconds * 1e12}]
}

proc is_flop { inst } {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [get_property $inst ref_name]
}

# sort path ends by slack, worst first
# find_timing_paths gives each path group in turn, so the worst of all is not first.
proc worst_first { path_ends } {
  set ranked {}
  foreach path_end $path_ends {
    lappend ranked [list [get_property $path_end slack] $path_end]
  }
  lmap pair [lsort -real -index 0 $ranked] { lindex $pair 1 }
}

# name the partition of a pin
proc partition { pin_name } {
  set first [lindex [split $pin_name /] 0]
  if { $first ne $pin_name && $first in $::tiles } {
    return $first
  }
  return top
}

# list the partitions that a path runs through
proc route { path_end } {
  set names {}
  foreach point [get_property $path_end points] {
    set name [partition [get_full_name [get_property $point pin]]]
    if { [lindex $names end] ne $name } {
      lappend names $name
    }
  }
  return $names
}

proc write_paths { kind path_ends } {
  foreach path_end $path_ends {
    set names [route $path_end]
    puts $::paths [join [list $kind [format %.1f [get_property $path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [join $names " > "]] "\t"]
  }
}

# sort the tile pins by direction
set paths [open $out/paths.tsv w]
set tile_outputs {}
set tile_inputs {}
foreach pin [get_pins [lmap name $tiles { string cat $name /* }]] {
  if { [get_property $pin direction] eq "output" } {
    lappend tile_outputs $pin
  } elseif { [get_property $pin direction] eq "input" } {
    lappend tile_inputs $pin
  }
}

# time setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  figure ${check}_wns_ps [ps [expr {min($worst, 0.0)}]]
  figure ${check}_worst_slack_ps [ps $worst]
  figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  figure ${check}_violations [sta::endpoint_violation_count $side]

  # list the worst paths and the partitions they cross
  set worst_paths [worst_first [find_timing_paths -path_delay $side \
    -group_path_count $path_count -endpoint_path_count 1]]
  write_paths $check [lrange $worst_paths 0 [expr {$path_count - 1}]]
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt

  # count the violators whose worst path crosses a tile boundary
  set violators [find_timing_paths -path_delay $side -group_path_count $violator_count \
    -endpoint_path_count 1 -slack_max 0]
  set crossing 0
  foreach path_end $violators {
    if { [llength [lsort -unique [route $path_end]]] > 1 } {
      incr crossing
    }
  }
  figure ${check}_violations_listed [llength $violators]
  figure ${check}_violations_crossing $crossing

  # find the worst path through a tile pin and the worst from tile to tile
  set through [worst_first [find_timing_paths -path_delay $side \
    -through [concat $tile_outputs $tile_inputs]]]
  if { [llength $through] == 0 } {
    fail "no $check path runs through a tile pin"
  }
  figure ${check}_crossing_slack_ps [format %.1f [get_property [lindex $through 0] slack]]
  write_paths $check-crossing [lrange $through 0 0]
  set between [worst_first [find_timing_paths -path_delay $side \
    -through $tile_outputs -through $tile_inputs]]
  if { [llength $between] > 0 } {
    figure ${check}_tile_to_tile_slack_ps [format %.1f [get_property [lindex $between 0] slack]]
    write_paths $check-tile-to-tile [lrange $between 0 0]
  }
  progress [format "%s worst slack %s ps, %d violators, %d of them across a tile boundary" \
    $check [ps $worst] [llength $violators] $crossing]
}
close $paths

# drop the derates for the clock figures
# The targets are for the tree alone, and OCV has a budget of its own, so arrivals and
# skew are taken at the corner's nominal delays.
unset_timing_derate
sta::worst_slack_cmd max
progress "derates removed for the clock figures"

# list the clock pins of a clock's registers
# all_registers gives one clock pin of a register file, so its other clock pins are
# added. Clock gates are not registers.
proc register_clock_pins { clock } {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [all_registers -clock $clock -cells] {
    if { [is_flop $inst] } {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if { [get_property $pin direction] eq "input" && [sta::is_clock $pin] && $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# write the arrival at every register clock pin
set clock_names {}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    lappend clock_names [get_name $clock]
  }
}
set arrivals [open $out/arrivals.tsv w]
set register_arrivals {}
foreach clock_name $clock_names {
  set count 0
  foreach pin [register_clock_pins [get_clocks $clock_name]] {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set name [get_full_name $pin]
    if { $late eq "NULL" || $early eq "NULL" } {
      fail "no $clock_name arrival at $name"
    }
    set kind [expr {[is_flop [$pin instance]] ? "flop" : "macro"}]
    lappend register_arrivals $pin [$early arrival] [$late arrival]
    puts $arrivals [join [list $clock_name [partition $name] $kind $name \
      [ps [$early arrival]] [ps [$late arrival]]] "\t"]
    incr count
  }
  if { $count == 0 } {
    fail "clock $clock_name reaches no register"
  }
  figure ${clock_name}_registers $count
  progress "$clock_name reaches $count register clock pins"
}
close $arrivals

# measure the skew between registers joined by a path
# report_clock_skew fails with -clocks in this OpenSTA (its clks variable is unset), so
# every clock is reported and the report is split by clock. The figure is the gap
# between launch and capture latency less the common path credit, without uncertainty,
# because the report adds the hold credit with the wrong sign.
proc measure_skew { suffix } {
  foreach check {setup hold} {
    set path $::out/skew_$check$suffix.rpt
    report_clock_skew -$check -digits 2 > $path
    set report [open $path]
    set lines [split [read $report] "\n"]
    close $report
    set found {}
    foreach line $lines {
      if { [regexp {^Clock (\S+)$} $line -> clock_name] } {
        set fields [dict create]
      } elseif { $line eq "No launch/capture paths found." } {
        figure ${clock_name}_${check}_skew${suffix}_ps none
        lappend found $clock_name
      } elseif { [regexp {^\s*(-?[\d.]+) (source|target) latency (\S+)} $line -> value field pin] } {
        dict set fields $field $value
        dict set fields ${field}_pin $pin
      } elseif { [regexp {^\s*(-?[\d.]+) (clock uncertainty|CRPR)$} $line -> value field] } {
        dict set fields $field $value
      } elseif { [regexp {^\s*(-?[\d.]+) (?:setup|hold) skew$} $line -> total] } {
        foreach field {source target source_pin target_pin CRPR} {
          if { ![dict exists $fields $field] } {
            fail "the $check skew report of $clock_name has no $field line"
          }
        }
        set gap [expr {abs([dict get $fields source] + [dict get $fields target])}]
        set skew [expr {max(0.0, $gap - abs([dict get $fields CRPR]))}]
        figure ${clock_name}_${check}_skew${suffix}_ps [format %.1f $skew]
        figure ${clock_name}_${check}_skew${suffix}_pins "[dict get $fields source_pin] [dict get $fields target_pin]"
        lappend found $clock_name
      } elseif { [string trim $line] ne "" && ![regexp {^-+$} $line] } {
        fail "can't read this line of the $check skew report: $line"
      }
    }
    foreach clock_name $::clock_names {
      if { $clock_name ni $found } {
        figure ${clock_name}_${check}_skew${suffix}_ps none
      }
    }
  }
}

# measure with the clock gates' enable checks
measure_skew _with_gates
progress "clock skew measured with the clock gates"

# find the clock gates and their checked pins
# A clock gate checks its enable against its own clock pin but launches nothing from
# that clock, unlike a flop, a latch or a register file.
set gate_pins [dict create]
foreach lib_cell [get_lib_cells */*] {
  set roles {}
  set checked {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    set role [$arc_set role]
    lappend roles $role
    if { $role in {setup hold} } {
      lappend checked [get_name [$arc_set to]]
    }
  }
  if { [llength $checked] > 0 && "Reg Clk to Q" ni $roles && "Latch En to Q" ni $roles } {
    dict set gate_pins [get_name $lib_cell] [lsort -unique $checked]
  }
}

# cut the clock gates' enable and test pins from their nets
# report_clock_skew pairs a register with every setup or hold check in its fanout, and a
# gate's clock pin sits above the registers it gates. set_disable_timing on the check
# arcs or on the pins leaves those pairs in this OpenSTA's report, so the pins are
# disconnected. No slack is taken after this.
set gates 0
set cut 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if { ![dict exists $gate_pins $master] } {
    continue
  }
  incr gates
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] ni [dict get $gate_pins $master] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 1 } {
      disconnect_pin $net $pin
      incr cut
    }
  }
}
figure clock_gates $gates
figure clock_gate_pins_cut $cut
progress "$cut enable and test pins cut from $gates clock gates"

# measure between registers only
# report_clock_skew keeps its pairs across edits in this OpenSTA and can then read freed
# paths, so a request for no clock clears them first.
sta::report_clk_skew {} [sta::scenes] setup 0 2
measure_skew ""
progress "clock skew measured between registers"

# check that the cut moved no register clock
set moved {}
foreach {pin early late} $register_arrivals {
  set vertex [lindex [$pin vertices] 0]
  set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if { $late_path eq "NULL" || $early_path eq "NULL"
       || abs([$late_path arrival] - $late) > 1e-15 || abs([$early_path arrival] - $early) > 1e-15 } {
    lappend moved [get_full_name $pin]
  }
}
if { [llength $moved] > 0 } {
  fail "cutting the clock gate enables moved [llength $moved] register clock arrivals, such as [lindex $moved 0]"
}

figure complete 1
close $figures
progress "figures written to $out/figures.txt"
