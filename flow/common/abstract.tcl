# Block views for one corner

# load the views of this corner alone
# One corner a session: with two loaded, the fast view gets the slow clock to output.
read_db $::env(FLOW_ODB)
set corner $::env(FLOW_CORNER)
set corner_libs [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TC_NLDM_LIB_FILES]
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}

# keep only the clocks, derates and case analysis
# write_timing_model adds the clock port's driver to every arc and folds the port delays
# into the output arcs (a switch_flit arc came out at -759 ps), so the views are written
# without the port environment and the port budgets.
set sdc_in [open $::env(FLOW_SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $::env(FLOW_OUT)/abstract_$corner.sdc
set sdc_out [open $sdc_file w]
set port_commands {set_driving_cell set_load set_input_delay set_output_delay
  set_clock_uncertainty}
foreach line [split $sdc_text "\n"] {
  set command ""
  regexp {^\s*(\S+)} $line -> command
  if { $command ni $port_commands } {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_file

# take the wires from the routes, or estimate them from the placement
# The placed tile's views keep the clocks ideal, as the top's are before its tree.
source $::env(PLATFORM_DIR)/setRC.tcl
# The extracted wires reach the timer only through a SPEF read back: timed straight
# after extraction, the routed tile's grant arc read 305 ps against 436 ps with wires.
if { $::env(FLOW_PARASITICS) eq "spef" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FLOW_OUT)/[[ord::get_db_block] getName]_$corner.spef
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# mean clock arrival at the registers
# A few registers are clocked ahead of the tree, so the mean of the tree's two extremes
# no longer stands for the registers that the top's trunk balances against.
if { $::env(FLOW_PARASITICS) eq "spef" } {
  sta::worst_slack_cmd max
  set arrival_sum 0.0
  set arrival_count 0
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $path ne "NULL" } {
      set arrival_sum [expr {$arrival_sum + [$path arrival]}]
      incr arrival_count
    }
  }
  if { $arrival_count == 0 } {
    error "flow: no clock arrival at any register of the $corner view"
  }
  set mean_latency [expr {$arrival_sum / $arrival_count * 1e12}]
  puts [format "flow: mean clock arrival %.1f ps over %d registers" $mean_latency $arrival_count]
}

# write the timing view
set design [[ord::get_db_block] getName]
puts "flow: writing $design view at the $corner corner"
set view $::env(FLOW_OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# zero the clock tree path
# A routed view's clock-to-output and setup arcs already hold the tile's own clock tree,
# and OpenSTA adds the clock tree path to the clock pin's latency as well, so the top
# counted the tree twice: a tile's credit_pulse arc read 390 ps, its clock pin 215 ps
# later than the pin's own arrival, and the top lost about 215 ps on every path out of a
# tile (tunja_rtr_cts_6). The placed tile's clock net is not yet buffered, and its path
# of about 1,100 ps timed the tile's outputs 1 ns early (tunja_rtr_cts_3). Every view
# therefore has the path zeroed, and a routed view's figures are kept in a file of
# their own for the top's clock trunk, which balances the top's flops against them.
set view_in [open $view]
set text [read $view_in]
close $view_in
set path_pattern {(timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)}
set paths [regexp -all -inline $path_pattern $text]
if { [llength $paths] != 12 } {
  error "flow: expected 2 clock tree paths in $view, found [expr {[llength $paths] / 6}]"
}
if { $::env(FLOW_PARASITICS) eq "spef" } {
  set latency_out [open $::env(FLOW_OUT)/${design}_$corner.latency w]
  foreach {whole prefix kind value middle suffix} $paths {
    puts $latency_out "$kind $value"
  }
  puts $latency_out [format "mean %.5f" $mean_latency]
  close $latency_out
}
regsub -all $path_pattern $text {\10.00000\40.00000\5} text
set view_out [open $view w]
puts -nonewline $view_out $text
close $view_out
puts "flow: zeroed the clock tree path of the $corner view"

# write the layout view once
# The view blocks the same box on M1 to M6 at every stage: from the die's west and south
# edges to one row beyond the core on the east and north sides, which the routed tile's
# wires reach. Only the routed tile fills it, and the top is placed before that. With the
# box starting at the core's west edge, a routed tile's shape 5 nm west of it made the
# final view differ from the placed one.
if { $corner eq "slow" } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [expr {[$block getDbUnitsPerMicron] * 27 / 100}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      0 0 [expr {[$core xMax] + $row}] [expr {[$core yMax] + $row}]
  }
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
