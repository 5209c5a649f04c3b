# Register-file clocks off the tree builder
# The builder puts macros on a tree of their own, which clocked a memory well ahead of the
# flops around it. The memories' clock pins are detached while the tree is built and
# joined again afterwards. Their gates are detached too, because the builder put a gate
# without sinks near the root, and its enable then lost 150 ps (tunja_rtr_cts_1). Each
# gate is hung on a leaf net of its own clock's tree afterwards.
set ::flow_memory_clocks {}
set ::flow_memory_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }

    # find the gate that drives the pin
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set gate_clock [[$driver getInst] findITerm CLK]
      set clock_net [$gate_clock getNet]
      if { $clock_net != "NULL" } {
        lappend ::flow_memory_gates [list $gate_clock $clock_net]
        $gate_clock disconnect
      }
    } else {
      puts "flow: warning, [$inst getName]/$pin has no clock gate as its driver"
    }

    lappend ::flow_memory_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "flow: detached [llength $::flow_memory_clocks] register-file clock pins and\
  [llength $::flow_memory_gates] of their gates"
