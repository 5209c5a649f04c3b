# Floorplan and scan targets

set passed 0
set failed 0
set open_items 0

# read the known misses
# A row of signoff/pending whose key starts with floorplan_ names one item, with
# spaces as underscores. A listed item that fails is counted as open, and a listed
# item that passes fails, so that a stale row is removed.
set pending {}
if { [info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne "" } {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if { [regexp {^(floorplan_\S+)\s+(.*)$} $line -> key reason] } {
      dict set pending $key $reason
    }
  }
  close $pending_file
}

# print one item and count it
# The body runs at global level and ends with a verdict. An error in it, such as a
# database that can't be read, fails the item.
proc check { item body } {
  global passed failed open_items pending
  if { [catch { uplevel #0 $body } outcome] } {
    set outcome [list FAIL $outcome]
  }
  lassign $outcome verdict figure
  set key "floorplan_[string map {{ } _} $item]"
  regsub -all { +,} [string trim $figure] , figure
  if { [dict exists $pending $key] } {
    if { $verdict eq "PASS" } {
      set verdict FAIL
      set figure "$figure (listed in the pending file as $key, but it passes)"
    } else {
      set verdict OPEN
      set figure "$figure (pending: [dict get $pending $key])"
    }
  }
  if { $verdict eq "PASS" } {
    incr passed
  } elseif { $verdict eq "OPEN" } {
    incr open_items
  } else {
    set verdict FAIL
    incr failed
  }
  puts "$verdict $item: $figure"
  flush stdout
}

proc verdict { ok figure } {
  list [expr { $ok ? "PASS" : "FAIL" }] $figure
}

# name a few offenders
proc sample { names } {
  set shown [join [lrange $names 0 3] ", "]
  if { [llength $names] > 4 } {
    append shown " and [expr {[llength $names] - 4}] more"
  }
  return $shown
}

proc um { block value } {
  expr { double($value) / [$block getDbUnitsPerMicron] }
}

proc position { block x y } {
  format "(%.2f, %.2f)" [um $block $x] [um $block $y]
}

# read a variable from a flow config
proc config_value { path name } {
  set file [open $path]
  set text [read $file]
  close $file
  if { ![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)\\s*$" $text -> value] } {
    error "$name is not set in $path"
  }
  return $value
}

# load a level's database
# A .def file is read with the LEF files in CHECK_LEFS, anything else as an OpenDB file.
proc load_level { level path } {
  global blocks load_errors
  set blocks($level) ""
  if { $path eq "" || ![file exists $path] } {
    set load_errors($level) "missing database $path"
    return
  }
  set db [odb::dbDatabase_create]
  set status [catch {
    if { [file extension $path] eq ".def" } {
      foreach lef $::env(CHECK_LEFS) {
        odb::read_lef $db $lef
      }
      odb::read_def [$db getTech] $path
    } else {
      odb::read_db $db $path
    }
    set chip [$db getChip]
    if { $chip eq "NULL" || $chip eq "" } {
      error "no design in it"
    }
    set blocks($level) [$chip getBlock]
  } message]
  if { $status } {
    set blocks($level) ""
    set load_errors($level) "can't read $path: $message"
    return
  }
  puts "check_floorplan: $level design [$blocks($level) getName] from $path"
}

proc block_of { level } {
  global blocks load_errors
  if { $blocks($level) eq "" } {
    error $load_errors($level)
  }
  return $blocks($level)
}

proc master_area { block master } {
  expr { [um $block [$master getWidth]] * [um $block [$master getHeight]] }
}

proc is_flop { name } {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name
}

proc is_scan_flop { name } {
  regexp {^SDF} $name
}

proc standard_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    if { [string match CORE* [[$inst getMaster] getType]] } {
      lappend cells $inst
    }
  }
  return $cells
}

# list the standard cells without a place
proc unplaced_cells { block } {
  set names {}
  foreach inst [standard_cells $block] {
    if { ![$inst isPlaced] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

# find the die edges that a pin touches
proc pin_edges { block bterm } {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      continue
    }
    foreach box [$bpin getBoxes] {
      if { [$box yMax] >= [$die yMax] } { lappend edges north }
      if { [$box yMin] <= [$die yMin] } { lappend edges south }
      if { [$box xMax] >= [$die xMax] } { lappend edges east }
      if { [$box xMin] <= [$die xMin] } { lappend edges west }
    }
  }
  lsort -unique $edges
}

proc signal_bterms { block } {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# list signal pins above a layer or without a place
proc pins_above { block top_layer } {
  set limit [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set names {}
  foreach bterm [signal_bterms $block] {
    if { [llength [pin_edges $block $bterm]] == 0 } {
      lappend names "[$bterm getName] (unplaced)"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { [$layer getRoutingLevel] > $limit } {
          lappend names "[$bterm getName] ([$layer getName])"
        }
      }
    }
  }
  return $names
}

# check a level's routing layer settings
proc routing_layers { config top_layer } {
  set lowest [config_value $config MIN_ROUTING_LAYER]
  set highest [config_value $config MAX_ROUTING_LAYER]
  set ok [expr { $highest eq $top_layer && [regexp {^M[1-9]$} $lowest]
    && [string range $lowest 1 end] <= [string range $top_layer 1 end] }]
  verdict $ok "MIN_ROUTING_LAYER $lowest, MAX_ROUTING_LAYER $highest in $config (M1 to $top_layer allowed)"
}

# list the layers of a net's special wires
proc supply_layers { net } {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique -dictionary $layers
}

# check that scan ports exist
proc scan_ports { block count } {
  set missing {}
  foreach name {scan_en test_mode} {
    if { [$block findBTerm $name] eq "NULL" } {
      lappend missing $name
    }
  }
  for {set bit 0} {$bit < $count} {incr bit} {
    foreach name [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
      if { [$block findBTerm $name] eq "NULL" } {
        lappend missing $name
      }
    }
  }
  set last [expr {$count - 1}]
  if { [llength $missing] > 0 } {
    return [verdict 0 "missing [sample $missing]"]
  }
  verdict 1 "scan_in\[$last:0\], scan_out\[$last:0\], scan_en and test_mode present"
}

# check that every flip-flop has a scan twin
# ASAP7 has SDFH and SDFL for the DFFHQN and DFFLQN flops only. DFFHQx4, DFFLQx4,
# latches and the asynchronous flops can't be replaced by scan insertion.
proc flop_masters { block } {
  set flops 0
  set wrong {}
  foreach inst [standard_cells $block] {
    set name [[$inst getMaster] getName]
    if { ![is_flop $name] } {
      continue
    }
    incr flops
    if { ![regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x} $name] } {
      lappend wrong "[$inst getName] ($name)"
    }
  }
  if { $flops == 0 } {
    return [verdict 0 "no flip-flops found"]
  }
  verdict [expr {[llength $wrong] == 0}] \
    "$flops flip-flops, [llength $wrong] without a scan twin [sample $wrong]"
}

proc scan_flops { block } {
  set flops {}
  foreach inst [standard_cells $block] {
    if { [is_scan_flop [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# describe why the chains can't be checked yet
proc chains_missing { block } {
  set tied {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend tied [$bterm getName]
      }
    }
  }
  return "chains not inserted (no scan flip-flops, [llength $tied] scan outputs tied off)"
}

# tell the buffers and inverters that a chain or a clock may pass through
proc is_buffer { inst } {
  set name [[$inst getMaster] getName]
  regexp {^(BUF|INV|HB|CKINV)} $name
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# find the port that clocks a flip-flop
proc clock_root { iterm } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$driver findITerm CLK]
    } elseif { [is_buffer $driver] } {
      set iterm [input_iterm $driver]
    } else {
      return "[$driver getName] ($master)"
    }
  }
  return "too deep"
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
    if { $driver eq "" || ![is_buffer $driver] } {
      return 0
    }
    set net [[input_iterm $driver] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

# tell the AND gates that test_mode opens for a chain
# The tiles' chain ends reach the die's scan outputs through such a gate.
proc is_test_gate { inst iterm } {
  if { ![string match AND2* [[$inst getMaster] getName]] } {
    return 0
  }
  foreach other [$inst getITerms] {
    if { [$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL" } {
      return [from_test_mode [$other getNet]]
    }
  }
  return 0
}

# find the next element of a chain behind a net
# Repair can put buffers on a flop's output, so every buffer, and the gate that
# test_mode opens, is followed until a scan input, a tile's scan_in pin or an output
# port is found. Returns {output port},
# {flop inst}, {tile inst bit} or an empty list.
proc chain_link { net depth } {
  foreach out [$net getBTerms] {
    if { [$out getIoType] eq "OUTPUT" } {
      return [list output $out ""]
    }
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [is_scan_flop [$master getName]] && $pin eq "SI" } {
      return [list flop $inst ""]
    }
    if { [$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit] } {
      return [list tile $inst $bit]
    }
    if { [is_buffer $inst] || [is_test_gate $inst $iterm] } {
      lappend buffers $inst
    }
  }
  if { $depth >= 8 } {
    return ""
  }
  foreach buffer $buffers {
    set out [output_iterm $buffer]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    set link [chain_link [$out getNet] [expr {$depth + 1}]]
    if { $link ne "" } {
      return $link
    }
  }
  return ""
}

# follow a chain from a scan input to a scan output
# A tile instance is passed from its scan_in pin to the scan_out pin of the same bit.
# Returns the output port, the flip-flop count, the clocks and the tiles crossed.
proc trace_chain { block bterm } {
  set net [$bterm getNet]
  set flops 0
  set clocks {}
  set tiles {}
  for {set step 0} {$step < 100000} {incr step} {
    set link [chain_link $net 0]
    if { $link eq "" } {
      return [list "" $flops [lsort -unique $clocks] $tiles]
    }
    lassign $link kind inst bit
    if { $kind eq "output" } {
      return [list [$inst getName] $flops [lsort -unique $clocks] $tiles]
    }
    if { $kind eq "flop" } {
      incr flops
      lappend clocks [clock_root [$inst findITerm CLK]]
      set next [output_iterm $inst]
    } else {
      lappend tiles [$inst getName]
      lappend clocks clk
      set next [$inst findITerm "scan_out\[$bit\]"]
    }
    if { $next eq "NULL" || [$next getNet] eq "NULL" } {
      return [list "" $flops [lsort -unique $clocks] $tiles]
    }
    set net [$next getNet]
  }
  return [list "" $flops [lsort -unique $clocks] $tiles]
}

# trace every chain of a level
# Returns a list of {scan input, scan output, flip-flops, clocks, tiles}.
proc chains { block } {
  set found {}
  foreach bterm [$block getBTerms] {
    if { [string match scan_in* [$bterm getName]] } {
      lappend found [list [$bterm getName] {*}[trace_chain $block $bterm]]
    }
  }
  return $found
}

# count the chains of a level and the flip-flops left off them
proc chain_count { block expected } {
  set flops [llength [scan_flops $block]]
  if { $flops == 0 } {
    return [verdict 0 [chains_missing $block]]
  }
  set stitched 0
  set own {}
  set through_tiles 0
  set broken {}
  foreach chain [chains $block] {
    lassign $chain input output length clocks tiles
    if { $output eq "" } {
      lappend broken $input
      continue
    }
    incr stitched $length
    if { [llength $tiles] > 0 } {
      incr through_tiles
    } elseif { $length > 0 } {
      dict lappend own [join $clocks +] $length
    }
  }
  set counts {}
  dict for {clock lengths} $own {
    lappend counts "[llength $lengths] on $clock ([join $lengths " "] flops)"
  }
  set ok [expr { [llength $broken] == 0 && $stitched == $flops }]
  dict for {clock count} $expected {
    if { $clock eq "tiles" } {
      set ok [expr { $ok && $through_tiles == $count }]
    } elseif { ![dict exists $own $clock] || [llength [dict get $own $clock]] != $count } {
      set ok 0
    }
  }
  set figure "[join $counts ", "], $through_tiles through tiles, $stitched of $flops scan flops stitched"
  if { [llength $broken] > 0 } {
    append figure ", broken from [sample $broken]"
  }
  verdict $ok "$figure (expected [join $expected " "])"
}

# check that no chain mixes clocks
proc chain_clocks { block } {
  if { [llength [scan_flops $block]] == 0 } {
    return [verdict 0 [chains_missing $block]]
  }
  set mixed {}
  set total 0
  foreach chain [chains $block] {
    lassign $chain input output length clocks tiles
    incr total
    if { [llength $clocks] != 1 || [lindex $clocks 0] ni {clk pclk} } {
      lappend mixed "$input ([join $clocks +])"
    }
  }
  verdict [expr {[llength $mixed] == 0}] "[llength $mixed] of $total chains mix or lack clocks [sample $mixed]"
}

# load the databases
set levels [expr { [info exists env(CHECK_LEVELS)] ? $env(CHECK_LEVELS) : "tile top" }]
foreach {level variable} {tile CHECK_TILE_DB top CHECK_TOP_DB} {
  if { $level in $levels } {
    load_level $level [expr { [info exists env($variable)] ? $env($variable) : "" }]
  }
}
set tile_config [expr { [info exists env(CHECK_TILE_CONFIG)] ? $env(CHECK_TILE_CONFIG) : "" }]
set top_config [expr { [info exists env(CHECK_TOP_CONFIG)] ? $env(CHECK_TOP_CONFIG) : "" }]

if { "tile" in $levels } {
  puts "check_floorplan: port tile"

  check "tile placement" {
    set block [block_of tile]
    set unplaced [unplaced_cells $block]
    verdict [expr {[llength $unplaced] == 0}] \
      "[llength $unplaced] of [llength [standard_cells $block]] cells unplaced [sample $unplaced]"
  }

  # Judge the figure with every flop swapped for its scan twin, because the outline is
  # sized for the scan-inserted tile at 58% and scan is inserted after placement.
  check "tile utilization" {
    set block [block_of tile]
    set cell_area 0.0
    foreach inst [standard_cells $block] {
      set cell_area [expr {$cell_area + [master_area $block [$inst getMaster]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]

    # add what swapping every flop for its scan twin will take
    set scan_area $cell_area
    set database [[$block getChip] getDb]
    foreach inst [standard_cells $block] {
      set master [$inst getMaster]
      if { [regexp {^DFF([HL])QN(x\d+_.*)$} [$master getName] -> edge rest] } {
        set twin [$database findMaster SDF$edge$rest]
        if { $twin ne "NULL" } {
          set scan_area [expr {$scan_area + [master_area $block $twin] - [master_area $block $master]}]
        }
      }
    }
    set with_scan [expr {100.0 * $scan_area / $core_area}]

    # The outline is sized for the routed tile at 58%, which has about 12% more cells
    # than the placed one (port_tile_route_3), so the placed tile stands near 52%.
    verdict [expr {$with_scan >= 50.0 && $with_scan <= 58.0}] [format \
      "%.1f%% of the core with scan flops (%.1f of %.1f um2 placed, %.1f%%), target 58%% routed, accepted from 50 to 58%% placed" \
      $with_scan $cell_area $core_area $utilization]
  }

  check "tile outline" {
    set block [block_of tile]
    set die [$block getDieArea]
    set width [um $block [$die dx]]
    set height [um $block [$die dy]]
    set ok [expr {abs($width / 99.8 - 1) <= 0.05 && abs($height / 61.0 - 1) <= 0.05}]
    verdict $ok [format "%.2f x %.2f um, planned 99.8 x 61.0 um within 5%%" $width $height]
  }

  check "tile pin edge" {
    set block [block_of tile]
    set wrong {}
    set bterms [signal_bterms $block]
    foreach bterm $bterms {
      set edges [pin_edges $block $bterm]
      if { "south" ni $edges } {
        lappend wrong "[$bterm getName] ([expr {[llength $edges] ? [join $edges /] : "unplaced"}])"
      }
    }
    verdict [expr {[llength $bterms] > 0 && [llength $wrong] == 0}] \
      "[expr {[llength $bterms] - [llength $wrong]}] of [llength $bterms] signal pins on the south edge [sample $wrong]"
  }

  check "tile routing layers" {
    routing_layers $tile_config M6
  }

  check "tile pin layers" {
    set block [block_of tile]
    set high [pins_above $block M6]
    verdict [expr {[llength $high] == 0}] "[llength $high] signal pins above M6 or unplaced [sample $high]"
  }

  check "tile supply pins" {
    set block [block_of tile]
    set figures {}
    set ok 1
    foreach name {VDD VSS} {
      set bterm [$block findBTerm $name]
      if { $bterm eq "NULL" } {
        lappend figures "$name missing"
        set ok 0
        continue
      }
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      set straps [supply_layers [$bterm getNet]]
      if { $layers ne "M6" || [lindex $straps end] ni {M1 M2 M3 M4 M5 M6} } {
        set ok 0
      }
      lappend figures "$name pins on [join $layers /], straps on [join $straps /]"
    }
    verdict $ok [join $figures ", "]
  }

  puts "check_floorplan: port tile scan"

  check "tile scan ports" {
    scan_ports [block_of tile] 4
  }

  check "tile scan chains" {
    chain_count [block_of tile] {clk 4}
  }

  check "tile chain clocks" {
    chain_clocks [block_of tile]
  }

  check "tile flip-flop masters" {
    flop_masters [block_of tile]
  }
}

# group the tiles by row, west to east
proc tile_rows { block } {
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {north {} south {}}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "port_tile" } {
      continue
    }
    if { ![$inst isPlaced] } {
      error "tile [$inst getName] is not placed"
    }
    set row [expr {[[$inst getBBox] yMin] >= $middle ? "north" : "south"}]
    dict lappend rows $row $inst
  }
  dict for {row insts} $rows {
    dict set rows $row [lsort -command by_x $insts]
  }
  return $rows
}

proc by_x { first second } {
  expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}
}

# find the band between the rows, in database units
proc band { block } {
  set rows [tile_rows $block]
  if { [llength [dict get $rows north]] == 0 || [llength [dict get $rows south]] == 0 } {
    error "no tile rows found"
  }
  set bottom [[lindex [dict get $rows south] 0] getBBox]
  set top [[lindex [dict get $rows north] 0] getBBox]
  list [$bottom yMax] [$top yMin]
}

proc register_files { block } {
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [$master getName] ne "port_tile" } {
      lappend insts $inst
    }
  }
  return $insts
}

# find the fuse keep-out at the south-east corner, in database units
proc keepout { block } {
  set die [$block getDieArea]
  set side [expr {round(20 * [$block getDbUnitsPerMicron])}]
  list [expr {[$die xMax] - $side}] [$die yMin] [$die xMax] [expr {[$die yMin] + $side}]
}

proc overlaps { box area } {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc covers { box area } {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}
}

# check the pins of one group against an edge
proc pin_side { block pattern edge { west_half 0 } } {
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set count 0
  set wrong {}
  foreach bterm [signal_bterms $block] {
    if { ![regexp $pattern [$bterm getName]] } {
      continue
    }
    incr count
    set edges [pin_edges $block $bterm]
    set ok [expr {$edge in $edges}]
    if { $ok && $west_half } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [$box xMax] > $middle } {
            set ok 0
            set edges "east half"
          }
        }
      }
    }
    if { !$ok } {
      lappend wrong "[$bterm getName] ([expr {[llength $edges] ? [join $edges /] : "unplaced"}])"
    }
  }
  if { $count == 0 } {
    return [verdict 0 "no ports match $pattern"]
  }
  set where [expr {$west_half ? "the west half of the $edge edge" : "the $edge edge"}]
  verdict [expr {[llength $wrong] == 0}] \
    "[expr {$count - [llength $wrong]}] of $count pins on $where [sample $wrong]"
}

if { "top" in $levels } {
  puts "check_floorplan: top"

  check "top placement" {
    set block [block_of top]
    set unplaced [unplaced_cells $block]
    verdict [expr {[llength $unplaced] == 0}] \
      "[llength $unplaced] of [llength [standard_cells $block]] cells unplaced [sample $unplaced]"
  }

  check "top outline" {
    set block [block_of top]
    set die [$block getDieArea]
    set width [um $block [$die dx]]
    set height [um $block [$die dy]]
    if { $width <= 0 || $height <= 0 } {
      error "no die area"
    }
    set ratio [expr {$width / $height}]
    verdict [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
      [format "%.2f x %.2f um, aspect %.2f, accepted from 1.8 to 2.2" $width $height $ratio]
  }

  check "top tile rows" {
    set block [block_of top]
    set rows [tile_rows $block]
    set ok 1
    set figures {}
    foreach {row orientation} {north R0 south MX} {
      set insts [dict get $rows $row]
      set heights {}
      set orientations {}
      foreach inst $insts {
        lappend heights [format %.2f [um $block [[$inst getBBox] yMin]]]
        lappend orientations [$inst getOrient]
      }
      set heights [lsort -unique $heights]
      set orientations [lsort -unique $orientations]
      if { [llength $insts] != 4 || [llength $heights] != 1 || $orientations ne $orientation } {
        set ok 0
      }
      if { [llength $insts] == 0 } {
        lappend figures "$row no tiles"
      } else {
        lappend figures "$row [llength $insts] tiles at y [join $heights /] um in [join $orientations /]"
      }
    }
    verdict $ok "[join $figures ", "] (planned 4 in R0 north, 4 in MX south)"
  }

  check "top tile rotation" {
    set block [block_of top]
    set rotated {}
    set tiles 0
    dict for {row insts} [tile_rows $block] {
      foreach inst $insts {
        incr tiles
        if { [$inst getOrient] ni {R0 MX MY} } {
          lappend rotated "[$inst getName] ([$inst getOrient])"
        }
      }
    }
    verdict [expr {$tiles > 0 && [llength $rotated] == 0}] "$tiles tiles, [llength $rotated] rotated [sample $rotated]"
  }

  check "top tile columns" {
    set block [block_of top]
    set rows [tile_rows $block]
    set planned {
      north {u_tile_mesh_w u_tile_mesh_n u_tile_mesh_s u_tile_mesh_e}
      south {u_tile_express_w u_tile_express_n u_tile_express_s u_tile_express_e}
    }
    set ok 1
    set figures {}
    dict for {row names} $planned {
      set found {}
      foreach inst [dict get $rows $row] {
        lappend found [$inst getName]
      }
      if { $found ne $names } {
        set ok 0
      }
      lappend figures "$row [join $found " "]"
    }
    verdict $ok "west to east: [join $figures ", "]"
  }

  check "top tile channels" {
    set block [block_of top]
    set gaps {}
    dict for {row insts} [tile_rows $block] {
      foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
        lappend gaps [um $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      }
    }
    if { [llength $gaps] == 0 } {
      error "no tile rows found"
    }
    set gaps [lsort -real $gaps]
    set narrowest [lindex $gaps 0]
    set widest [lindex $gaps end]
    verdict [expr {$narrowest >= 0 && $widest <= 12.0}] \
      [format "%d channels from %.2f to %.2f um, at most 12 um" [llength $gaps] $narrowest $widest]
  }

  check "top keep-out cells" {
    set block [block_of top]
    set area [keepout $block]
    set inside {}
    foreach inst [$block getInsts] {
      if { [$inst isPlaced] && [overlaps [$inst getBBox] $area] } {
        set box [$inst getBBox]
        lappend inside "[$inst getName] at [position $block [$box xMin] [$box yMin]]"
      }
    }
    set unplaced [llength [unplaced_cells $block]]
    set figure "[llength $inside] cells in the 20 x 20 um south-east corner [sample $inside]"
    if { $unplaced > 0 } {
      append figure ", $unplaced cells not placed yet"
    }
    verdict [expr {[llength $inside] == 0 && $unplaced == 0}] $figure
  }

  # Only special wires are read, because the check runs on the placed design.
  check "top keep-out routing" {
    set block [block_of top]
    set area [keepout $block]
    set layers {M1 M2 M3 M4 M5 M6 M7}
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [covers $box $area] } {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set open {}
    foreach layer $layers {
      if { $layer ni $blocked } {
        lappend open $layer
      }
    }
    set wires {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [[$box getTechLayer] getName] ni $layers } {
            continue
          }
          if { [overlaps $box $area] } {
            lappend wires "[$net getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    set wires [lsort -unique $wires]
    verdict [expr {[llength $open] == 0 && [llength $wires] == 0}] \
      [format "blockages on %s, %d layers open %s, %d supply wires inside %s" \
        [expr {[llength $blocked] ? [join [lsort -unique $blocked] /] : "no layer"}] \
        [llength $open] [sample $open] [llength $wires] [sample $wires]]
  }

  check "top macros in band" {
    set block [block_of top]
    lassign [band $block] bottom top
    set macros [register_files $block]
    set outside {}
    foreach inst $macros {
      set box [$inst getBBox]
      if { ![$inst isPlaced] || [$box yMin] < $bottom || [$box yMax] > $top } {
        lappend outside "[$inst getName] at [position $block [$box xMin] [$box yMin]]"
      }
    }
    verdict [expr {[llength $macros] == 5 && [llength $outside] == 0}] [format \
      "%d of %d register files inside the band from %.2f to %.2f um, 5 expected %s" \
      [expr {[llength $macros] - [llength $outside]}] [llength $macros] \
      [um $block $bottom] [um $block $top] [sample $outside]]
  }

  check "top macro orientation" {
    set block [block_of top]
    set macros [register_files $block]
    set wrong {}
    foreach inst $macros {
      if { [$inst getOrient] ni {R0 MX MY R180} || ![$inst isPlaced] } {
        lappend wrong "[$inst getName] ([$inst getOrient] [$inst getPlacementStatus])"
      }
    }
    verdict [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
      "[llength $macros] register files, [llength $wrong] rotated or unplaced [sample $wrong]"
  }

  check "top north link pins" {
    pin_side [block_of top] {^(mesh|express)_n_} north
  }

  check "top south link pins" {
    pin_side [block_of top] {^(mesh|express)_s_} south
  }

  check "top east link pins" {
    pin_side [block_of top] {^(mesh|express)_e_} east
  }

  check "top west link pins" {
    pin_side [block_of top] {^(mesh|express)_w_} west
  }

  check "top local and APB pins" {
    pin_side [block_of top] {^(local|apb)_} south 1
  }

  check "top clock pin" {
    pin_side [block_of top] {^clk$} south
  }

  check "top routing layers" {
    routing_layers $top_config M7
  }

  check "top pin layers" {
    set block [block_of top]
    set high [pins_above $block M7]
    verdict [expr {[llength $high] == 0}] "[llength $high] signal pins above M7 or unplaced [sample $high]"
  }

  check "top supply layers" {
    set block [block_of top]
    set ok 1
    set figures {}
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        lappend figures "$name missing"
        set ok 0
        continue
      }
      set layers [supply_layers $net]
      if { "M8" ni $layers || "M9" ni $layers } {
        set ok 0
      }
      lappend figures "$name on [expr {[llength $layers] ? [join $layers /] : "no layer"}]"
    }
    verdict $ok "[join $figures ", "] (M8 and M9 straps required)"
  }

  puts "check_floorplan: top scan"

  check "top scan ports" {
    scan_ports [block_of top] 37
  }

  check "top scan chains" {
    chain_count [block_of top] {clk 4 pclk 1 tiles 32}
  }

  check "top chain clocks" {
    chain_clocks [block_of top]
  }

  check "top flip-flop masters" {
    flop_masters [block_of top]
  }
}

puts "open items: $open_items"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
