# Scan chain trace

set errors {}

proc fail { message } {
  global errors
  lappend errors $message
  puts "scan_sim: FAIL $message"
  flush stdout
}

# strip the escapes that OpenDB keeps in names
proc plain { name } {
  string map {\\ {}} $name
}

proc master_of { inst } {
  [$inst getMaster] getName
}

# load the libraries and the netlists
foreach lef $::env(SCAN_SIM_LEFS) {
  read_lef $lef
}
suppress_message ORD 2011
foreach netlist $::env(SCAN_SIM_NETLISTS) {
  puts "scan_sim: reading $netlist"
  read_verilog $netlist
}
link_design $::env(SCAN_SIM_TOP)
set block [ord::get_db_block]
puts "scan_sim: [$block getName] has [llength [$block getInsts]] instances after flattening"

# collect the scan ports
set scan_width 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    set scan_width [expr { max($scan_width, $index + 1) }]
  }
}
if { $scan_width == 0 } {
  puts "scan_sim: FAIL [$block getName] has no scan_in port"
  exit 1
}
for { set index 0 } { $index < $scan_width } { incr index } {
  foreach side {scan_in scan_out} {
    if { [$block findBTerm "$side\[$index\]"] eq "NULL" } {
      puts "scan_sim: FAIL [$block getName] has no port $side\[$index\]"
      exit 1
    }
  }
}

# find the clock port of a net
# Buffers, inverters and clock gates are passed. The result is the port name, with a
# leading ~ when an odd number of inverters lies on the way.
set clock_of_net {}
proc clock_of { net } {
  global clock_of_net
  set key [$net getName]
  if { [dict exists $clock_of_net $key] } {
    return [dict get $clock_of_net $key]
  }
  set result ""
  set inverted 0
  set current $net
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set ports [lmap bterm [$current getBTerms] {
      expr { [$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue] }
    }]
    if { [llength $ports] > 0 } {
      set result [plain [lindex $ports 0]]
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      break
    }
    set cell [$driver getInst]
    set master [master_of $cell]
    if { [string match ICG* $master] } {
      set next [[$cell findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match HB* $master] } {
      set next [[$cell findITerm A] getNet]
    } elseif { [string match INV* $master] } {
      set next [[$cell findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      break
    }
    if { $next eq "NULL" } {
      break
    }
    set current $next
  }
  if { $result ne "" && $inverted } {
    set result "~$result"
  }
  dict set clock_of_net $key $result
  return $result
}

proc flop_clock { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  clock_of $net
}

# tell whether a net is the test_mode port, through buffers
proc from_test_mode { net } {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "test_mode" } {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || !([string match BUF* [master_of $driver]] || [string match HB* [master_of $driver]]) } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

# list what a scan path net reaches
# The search passes buffers, inverters and the gates that test_mode opens, and stops at
# scan inputs of flops and at scan_out ports. Each target is {flop INST PARITY} or {port INDEX PARITY}.
proc scan_targets { net parity } {
  set targets {}
  set front [list [list $net $parity]]
  set seen {}
  while { [llength $front] > 0 } {
    set next {}
    foreach item $front {
      lassign $item current odd
      if { [dict exists $seen [$current getName]] } {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
          lappend targets [list port $index $odd]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set cell [$iterm getInst]
        set master [master_of $cell]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* $master] && $pin eq "SI" } {
          lappend targets [list flop $cell $odd]
        } elseif { ([string match BUF* $master] || [string match HB* $master]) && $pin eq "A" } {
          set out [[$cell findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next [list $out $odd]
          }
        } elseif { [string match AND2* $master] && $pin in {A B} } {
          # the tiles' chain ends reach scan_out through a gate that test_mode opens
          set other [$cell findITerm [expr { $pin eq "A" ? "B" : "A" }]]
          set out [[$cell findITerm Y] getNet]
          if { [$other getNet] ne "NULL" && [from_test_mode [$other getNet]] && $out ne "NULL" } {
            lappend next [list $out $odd]
          }
        } elseif { [string match INV* $master] && $pin eq "A" } {
          set out [[$cell findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next [list $out [expr { !$odd }]]
          }
        }
      }
    }
    set front $next
  }
  return $targets
}

proc describe { target } {
  lassign $target kind object
  if { $kind eq "port" } {
    return "scan_out\[$object\]"
  }
  return [plain [$object getName]]
}

# trace every chain from its scan_in port
# A chain is good when it reaches the scan_out port of its own index through scan
# flops only, without a branch or a loop.
set flop_chain {}
set chains {}
for { set index 0 } { $index < $scan_width } { incr index } {
  set start [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set parity 0
  set status traced
  set where "scan_in\[$index\]"
  set net $start
  while { 1 } {
    if { $net eq "NULL" } {
      set status "untraceable: $where drives no net"
      break
    }
    set targets [scan_targets $net $parity]
    if { [llength $targets] == 0 } {
      set status "untraceable: $where reaches no scan input and no scan_out port"
      break
    }
    if { [llength $targets] > 1 } {
      set names [lmap target [lrange $targets 0 3] { describe $target }]
      set status "untraceable: $where branches to [join $names {, }]"
      break
    }
    lassign [lindex $targets 0] kind object parity
    if { $kind eq "port" } {
      if { $object != $index } {
        set status "untraceable: the chain from scan_in\[$index\] ends at scan_out\[$object\]"
      }
      break
    }
    set name [plain [$object getName]]
    if { [dict exists $flop_chain $name] } {
      set status "untraceable: $where reaches $name a second time"
      break
    }
    dict set flop_chain $name $index
    lappend flops $object
    # each SDFH passes its state on inverted
    set parity [expr { !$parity }]
    set where $name
    set net [[$object findITerm QN] getNet]
  }
  if { $status eq "traced" && [llength $flops] == 0 } {
    set status "untraceable: scan_in\[$index\] reaches scan_out\[$index\] without a flop"
  }
  dict set chains $index [dict create flops $flops parity $parity status $status]
}

# check the clock of each chain
dict for {index chain} $chains {
  set clocks {}
  foreach flop [dict get $chain flops] {
    set clock [flop_clock $flop]
    if { $clock eq "" } {
      set clock "none"
    }
    dict lappend clocks $clock [plain [$flop getName]]
  }
  set names [dict keys $clocks]
  if { [llength $names] == 1 && ![string match ~* [lindex $names 0]] && [lindex $names 0] ne "none" } {
    dict set chains $index clock [lindex $names 0]
  } elseif { [llength $names] == 0 } {
    dict set chains $index clock "none"
  } else {
    set parts {}
    foreach name $names {
      lappend parts "$name ([llength [dict get $clocks $name]] flops, such as [lindex [dict get $clocks $name] 0])"
    }
    dict set chains $index clock [join $names +]
    fail "chain $index: its flops do not share one rising clock port: [join $parts {, }]"
  }
}

# check that every flop is a scan flop in a chain
set loose {}
set plain_flops {}
set clock_ports {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if { [string match SDFH* $master] } {
    if { ![dict exists $flop_chain [plain [$inst getName]]] } {
      lappend loose [plain [$inst getName]]
    }
    set clock [flop_clock $inst]
    if { $clock ne "" } {
      dict set clock_ports [string trimleft $clock ~] 1
    }
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    lappend plain_flops "[plain [$inst getName]] ($master)"
  }
}
if { [llength $loose] > 0 } {
  fail "[llength $loose] scan flops are in no chain, such as [join [lrange $loose 0 2] {, }]"
}
if { [llength $plain_flops] > 0 } {
  fail "[llength $plain_flops] flops or latches are not SDFH scan flops, such as [join [lrange $plain_flops 0 2] {, }]"
}

# read a chain list written by the flow
# Each chain opens with "chain INDEX CLOCK [scan_in[I] scan_out[I]] LENGTH", and its
# flops follow one a line, indented, in shift order.
proc read_chain_list { path } {
  if { ![file readable $path] } {
    error "missing chain list $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set listed {}
  set current ""
  set number 0
  foreach line $lines {
    incr number
    if { [regexp {^\s*(#.*)?$} $line] } {
      continue
    }
    if { [regexp {^chain\s+(\d+)\s+(\S+)\s+(?:scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+)?(\d+)\s*$} $line -> index clock in out length] } {
      if { ($in ne "" && $in != $index) || ($out ne "" && $out != $index) } {
        error "$path line $number: chain $index is not on scan_in\[$index\] and scan_out\[$index\]"
      }
      if { [dict exists $listed $index] } {
        error "$path line $number: chain $index is listed twice"
      }
      set current $index
      dict set listed $index [dict create clock $clock length $length flops {}]
    } elseif { $current ne "" && [regexp {^\s+(\S+)\s*$} $line -> name] } {
      dict with listed $current {
        lappend flops [plain $name]
      }
    } else {
      error "$path line $number can't be parsed: $line"
    }
  }
  if { [dict size $listed] == 0 } {
    error "$path lists no chain"
  }
  dict for {index chain} $listed {
    if { [llength [dict get $chain flops]] != [dict get $chain length] } {
      error "$path: chain $index gives a length of [dict get $chain length] but lists [llength [dict get $chain flops]] flops"
    }
  }
  return $listed
}

set lists {}
foreach path $::env(SCAN_SIM_CHAIN_LISTS) {
  if { [catch { read_chain_list $path } listed] } {
    fail $listed
    lappend lists {}
  } else {
    puts "scan_sim: read [dict size $listed] chains from $path"
    lappend lists $listed
  }
}
set own_list [lindex $lists 0]
set part_list [lindex $lists 1]
set own_name [file tail [lindex $::env(SCAN_SIM_CHAIN_LISTS) 0]]
set part_name [file tail [lindex $::env(SCAN_SIM_CHAIN_LISTS) 1]]

# the first place where two flop lists part
proc first_difference { traced listed } {
  set count [expr { max([llength $traced], [llength $listed]) }]
  for { set position 0 } { $position < $count } { incr position } {
    set left [lindex $traced $position]
    set right [lindex $listed $position]
    if { $left ne $right } {
      if { $left eq "" } {
        set left "the end"
      }
      if { $right eq "" } {
        set right "the end"
      }
      return "at flop $position the netlist has $left and the list has $right"
    }
  }
  return ""
}

# compare the traced chains with the flow's lists
# A chain of the level's own flops is matched by index. A chain inside a hard block
# instance is matched by content with the block's own list.
dict for {index chain} $chains {
  set names [lmap flop [dict get $chain flops] { plain [$flop getName] }]
  dict set chains $index names $names
  dict set chains $index listed ""
  dict set chains $index source ""
  if { [dict get $chain status] ne "traced" } {
    set prefix ""
    regexp {^([^/]+)/} [lindex $names 0] -> prefix
    if { $prefix eq "" && [dict exists $own_list $index] } {
      dict set chains $index listed [dict get $own_list $index]
    }
    if { $prefix ne "" } {
      set first [string range [lindex $names 0] [expr { [string length $prefix] + 1 }] end]
      dict for {part_index part} $part_list {
        if { [lindex [dict get $part flops] 0] eq $first } {
          dict set chains $index listed $part
        }
      }
    }
    continue
  }
  set prefixes [lsort -unique [lmap name $names {
    expr { [regexp {^([^/]+)/} $name -> prefix] ? $prefix : "" }
  }]]
  if { [llength $prefixes] > 1 } {
    fail "chain $index: runs through [join $prefixes {, }] in one chain"
    continue
  }
  set prefix [lindex $prefixes 0]
  if { $prefix eq "" } {
    if { ![dict exists $own_list $index] } {
      fail "chain $index: $own_name has no chain $index"
      continue
    }
    set listed [dict get $own_list $index]
    set label "chain $index of $own_name"
    set stripped $names
  } else {
    set stripped [lmap name $names { string range $name [expr { [string length $prefix] + 1 }] end }]
    set listed ""
    dict for {part_index part} $part_list {
      if { [lindex [dict get $part flops] 0] eq [lindex $stripped 0] } {
        set listed $part
        set label "chain $part_index of $part_name in $prefix"
      }
    }
    if { $listed eq "" } {
      fail "chain $index: no chain of $part_name starts at [lindex $stripped 0], as in $prefix"
      continue
    }
  }
  dict set chains $index source $label
  if { [dict get $listed clock] ne [dict get $chain clock] && $prefix eq "" } {
    fail "chain $index: clock [dict get $chain clock] in the netlist, [dict get $listed clock] in $label"
  }
  set difference [first_difference $stripped [dict get $listed flops]]
  if { $difference ne "" } {
    fail "chain $index differs from $label: $difference"
  }
}

# report each chain
set out_dir $::env(SCAN_SIM_OUT)
set report [open $out_dir/chains.txt w]
puts $report "# chain clock length parity status, from [join $::env(SCAN_SIM_NETLISTS) { and }]"
dict for {index chain} $chains {
  set status [dict get $chain status]
  if { [string match untraceable* $status] } {
    fail "chain $index: $status"
  }
  set line [format "chain %2d %-5s %5d flops  parity %d  %s" $index [dict get $chain clock] \
    [llength [dict get $chain flops]] [dict get $chain parity] $status]
  if { [dict get $chain source] ne "" && $status eq "traced" } {
    append line ", compared with [dict get $chain source]"
  }
  puts "scan_sim: $line"
  puts $report $line
  foreach name [dict get $chain names] {
    puts $report "  $name"
  }
}
close $report

# choose what the testbench expects of each chain
# A traced chain is simulated as traced. An untraceable one is simulated with the
# length that the flow's list claims, so that the simulation judges it as well.
set expected {}
dict for {index chain} $chains {
  if { [dict get $chain status] eq "traced" } {
    dict set expected $index [list [llength [dict get $chain flops]] [dict get $chain parity] [dict get $chain clock]]
  } elseif { [dict get $chain listed] ne "" } {
    set length [dict get [dict get $chain listed] length]
    dict set expected $index [list $length [expr { $length % 2 }] [dict get [dict get $chain listed] clock]]
  } else {
    fail "chain $index: not simulated, because neither the netlist nor the flow's list gives its length"
  }
}

# group the ports for the testbench wrapper
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.+)\[(\d+)\]$} $name -> base bit] } {
    dict lappend buses $base $bit
  } else {
    dict lappend buses $name ""
  }
  dict set directions [regsub {\[\d+\]$} $name {}] [$bterm getIoType]
}

set connections {}
set stimulus_width 0
dict for {base bits} $buses {
  set direction [dict get $directions $base]
  if { [lindex $bits 0] eq "" } {
    set width 1
  } else {
    set bits [lsort -integer $bits]
    set low [lindex $bits 0]
    set high [lindex $bits end]
    if { $low != 0 || $high - $low + 1 != [llength $bits] } {
      puts "scan_sim: FAIL port $base has bits $low to $high with gaps, which the wrapper can't connect"
      exit 1
    }
    set width [expr { $high + 1 }]
  }
  if { $direction eq "OUTPUT" } {
    if { $base eq "scan_out" } {
      lappend connections ".scan_out(scan_out)"
    } else {
      lappend connections ".$base\(\)"
    }
  } elseif { $direction ne "INPUT" } {
    puts "scan_sim: FAIL port $base is $direction, which the wrapper can't drive"
    exit 1
  } elseif { [dict exists $clock_ports $base] } {
    lappend connections ".$base\(shift_clk\)"
  } elseif { $base in {scan_en test_mode} } {
    lappend connections ".$base\(1'b1\)"
  } elseif { $base eq "scan_in" } {
    lappend connections ".scan_in(scan_in)"
  } elseif { [regexp {(rst_n|resetn)$} $base] } {
    # Resets stay off, so that only SE opens the clock gates.
    lappend connections ".$base\([expr { $width == 1 ? "1'b1" : "{$width\{1'b1\}}" }]\)"
  } else {
    lappend connections ".$base\(stimulus\[[expr { $stimulus_width + $width - 1 }]:$stimulus_width\]\)"
    incr stimulus_width $width
  }
}
set stimulus_width [expr { max($stimulus_width, 1) }]

# write the testbench wrapper
set wrapper [open $out_dir/scan_sim_dut.sv w]
puts $wrapper "// Scan shift wrapper of [$block getName], written by scripts/scan_sim/trace_chains.tcl"
puts $wrapper "module scan_sim_dut ("
puts $wrapper "  input  logic shift_clk,"
puts $wrapper "  input  logic \[[expr { $scan_width - 1 }]:0\] scan_in,"
puts $wrapper "  output logic \[[expr { $scan_width - 1 }]:0\] scan_out,"
puts $wrapper "  input  logic \[[expr { $stimulus_width - 1 }]:0\] stimulus"
puts $wrapper ");"
puts $wrapper ""
puts $wrapper "  [$block getName] u_dut ("
puts $wrapper "    [join $connections ",\n    "]"
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper

# write the chain table for the testbench
set margin $::env(SCAN_SIM_MARGIN)
set cycles 0
dict for {index entry} $expected {
  set cycles [expr { max($cycles, 2 * [lindex $entry 0] + $margin) }]
}
set table [open $out_dir/scan_sim_chains.svh w]
puts $table "// Chains of [$block getName], written by scripts/scan_sim/trace_chains.tcl"
puts $table "localparam int SCAN_WIDTH = $scan_width;"
puts $table "localparam int STIMULUS_WIDTH = $stimulus_width;"
puts $table "localparam int SHIFT_CYCLES = $cycles;"
foreach {function column} {chain_length 0 chain_parity 1} {
  puts $table ""
  puts $table "function automatic int $function\(input int index\);"
  puts $table "  case (index)"
  dict for {index entry} $expected {
    puts $table "    $index: return [lindex $entry $column];"
  }
  puts $table "    default: return 0;"
  puts $table "  endcase"
  puts $table "endfunction"
}
puts $table ""
puts $table "function automatic string chain_clock(input int index);"
puts $table "  case (index)"
dict for {index entry} $expected {
  puts $table "    $index: return \"[lindex $entry 2]\";"
}
puts $table "    default: return \"none\";"
puts $table "  endcase"
puts $table "endfunction"
close $table

if { [llength $errors] > 0 } {
  puts "scan_sim: trace FAIL, [llength $errors] faults in [$block getName]"
  exit 2
}
puts "scan_sim: trace PASS, $scan_width chains of [$block getName] match the flow's lists"
exit 0
