# Power of one bench run at TT

proc need_file {path} {
  if {![file exists $path]} {
    puts stderr "power: $path is missing"
    exit 1
  }
}

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
foreach name {POWER_TOP_NETLIST POWER_TILE_NETLIST POWER_TOP_SPEF POWER_TILE_SPEF POWER_SAIF} {
  need_file $::env($name)
}

# read the TT libraries, standard cells first so that their units hold
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_TT_*.lib*]] {
  if {[regexp {_(RVT|LVT|SLVT)_TT_nldm_[0-9]+\.lib} $lib]} {
    lappend libs $lib
  }
}
if {[llength $libs] != 15} {
  puts stderr "power: expected 15 TT standard-cell libraries in $lib_dir, found [llength $libs]"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# link the top with its tiles
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design tunja_rtr

# clocks
set_cmd_units -time ns
create_clock -name clk -period 1.0 [get_ports clk]
create_clock -name pclk -period 10.0 [get_ports pclk]

# A netlist without its clock tree gets ideal clocks, because an unbuffered clock net gives
# edges of a nanosecond and more, and internal power far beyond any built tree.
set clocks $::env(POWER_CLOCKS)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks eq "ideal"} {
  set_clock_transition 0.03 [all_clocks]
} else {
  puts stderr "power: POWER_CLOCKS must be propagated or ideal, not $clocks"
  exit 1
}
puts "power: $clocks clocks"

# parasitics of the top and of each tile
read_spef $::env(POWER_TOP_SPEF)
set tiles [get_cells u_tile_*]
if {[llength $tiles] != 8} {
  puts stderr "power: expected 8 tiles, found [llength $tiles]"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# annotate the simulated activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/$run.annotation.rpt
report_activity_annotation -report_unannotated > $out/$run.unannotated.rpt

# report the register files
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *]
if {[llength $macros] != 5} {
  puts stderr "power: expected 5 register file macros, found [llength $macros]"
  exit 1
}
report_power -instances $macros -digits 6 > $out/$run.macros.rpt

# report every leaf instance
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
puts "power: reporting [llength $leaves] instances"
report_power -instances $leaves -digits 6 > $out/$run.instances.rpt

# sort the leaves into the groups of report_power
# A cell goes to the clock group when every output it has is in the clock network, as the
# tool sorts it, so the clock gates go there and the flip-flops stay with the registers.
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set group_file [open $out/$run.groups.tsv w]
foreach leaf $leaves {
  set name [get_full_name $leaf]
  set cell [get_property $leaf liberty_cell]
  if {$cell eq "NULL"} {
    set group None
  } elseif {[get_property $cell is_memory]} {
    set group Macro
  } else {
    set group Clock
    foreach pin [get_pins -of_objects $leaf -filter "direction == output"] {
      if {![sta::is_clock $pin]} {
        set group [expr {[dict exists $registers $name] ? "Sequential" : "Combinational"}]
        break
      }
    }
  }
  puts $group_file "$name\t$group"
}
close $group_file

# Write the group report last, because make takes it as the mark of a finished run.
report_power -digits 6 > $out/$run.power.rpt
puts "power: $run reports written to $out"
