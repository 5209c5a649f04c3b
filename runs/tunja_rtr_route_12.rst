Top from the clock tree on: a clock buffer for each group of port flops (stopped after the ECO)
===============================================================================================

The top's stages from the clock tree on were run at 441153c with two changes
against ``tunja_rtr_route_11``:

- The tree stage gives each group of late port-path flops a clock buffer of
  its own (``flow/tunja_rtr/cts_ports.tcl``). The local port's flops that miss
  the mean clock arrival by more than 25 ps are grouped by leaf net within
  20 um, each group gets a ``BUFx4f_ASAP7_75t_L`` at its centre, and the
  buffer, not the flops, is hung on the net of the band's tree that clocks the
  group nearest the mean. The hanging in two passes is one procedure pair in
  ``flow/tunja_rtr/cts_memories_join.tcl`` for the register-file gates and the
  port buffers alike.
- The ECO stage runs two rounds (``flow/eco.mk``): the second one repairs what
  the first one's routes left, on their extracted wires.

The synthesis, floorplan and placement are those of ``tunja_rtr_route_10``
(3639bfa), whose stage keys the changes leave as they were. The tile is the
routed tile of ``port_tile_route_12``; its own sign-off ran again in this
build folder before the top's (below). The tree stage ran with
``FLOW_CORES=10`` and the later stages with ``FLOW_CORES=14``.

The tree
--------

The tree stage's log shows the register-file gates hung as in
``tunja_rtr_route_11`` (7 gates in the first pass and 2 in the second, the
same nets and arrivals line for line), and the port flops::

  flow: 59 flops on port paths, mean of the top's flops 493.7 ps, 25 later and 0 earlier than 25 ps from it
  flow: pass 1 moved 8 buffers of port-path flops
  flow: pass 2 moved 1 buffers of port-path flops
  flow: clk_port_0 drives 2 flops from delaynet_16_clk, 67.1 um away
  ...
  flow: clk_port_5 drives 6 flops from delaynet_16_clk, 76.2 um away
  flow: 8 buffers for port-path flops; flops on port paths within 24.5 ps of the mean, 0 later and 0 earlier than 25 ps from it

On the tree database, in a scratch session with placement estimates, the
flops behind the eight buffers see 9.1 to 21.6 ps of clock slew at SS, and
the buffers' inputs 37.9 to 117.8 ps. The stage report reads setup -4.5 ps
(TNS -0.02 ns) and hold +18.3 ps at SS, with 69,254 cells (route_11: -10.8 ps,
+18.3 ps, 69,468 cells).

A trial that was not taken: port buffers in line with their pins
-----------------------------------------------------------------

The express inputs that led ``tunja_rtr_route_11``'s misses were traced on its
final database. ``express_s_rx_flit[135]`` enters at (380.3, 0) um on M7, over
``u_tile_express_e``, and its first buffer stands at (369.5, 66.2) um, just
above the tile. Its route does not cross the tile on M7: it drops to M6 in the
4 um strip between the die's edge and the tiles, runs 47 um west there, climbs
the channel between ``u_tile_express_s`` and ``u_tile_express_e`` on M5 and
comes back east on M2 to M4, 169 um of wire in all, beside the same bus's
other bits. Its extracted net holds 36.2 fF, 7 fF of it coupled to each of two
other bits (``[33]`` and ``[83]``), so the input port's driver takes 130 ps and
the buffer sees a 290 ps slew. Of the 1,152 flit nets of the south and north
link ports, 381 cross their tile on less than 30 um of M7, and 302 take over
100 um of wire (a Python count over a DEF written from the final database).
Of the 70 slew misses at SS, 37 are port pins or the first buffers on port
nets; 32 are scan-enable pins of the ejection port's flops (333 to 337 ps,
against 320 ps) and one a placement buffer.

A scratch script moved every buffer that is a port net's only other cell to
the tile's edge straight above or below its pin, legalized the cells and
routed globally, on ``tunja_rtr_route_11``'s tree database, timed on the
global routes against the same run without the move:

========================================  ====================  ====================
figure (global routes, functional SDC)    as placed             buffers in line
========================================  ====================  ====================
worst setup at SS                         -36.3 ps (TNS -2.40   -162.9 ps (TNS -5.28
                                          ns)                   ns)
from ``express_s_rx_flit``                -12.7 ps              -54.4 ps
from ``express_n_rx_flit``                -16.1 ps              -162.9 ps
from ``mesh_s_rx_flit``                   +143.5 ps             +18.4 ps
slew misses                               44                    152
========================================  ====================  ====================

1,519 buffers moved. The move lengthens each buffer's output net, which the
placement's repair had buffered for the old place, so the trial was not taken
into the flow. A move of this kind would need the port chain buffered again
after it.

A second scratch trial closed the strips between the die's south and north
edges and the tiles (below y 4.05 um and above 225.45 um) to M2 to M6 by
obstructions, so that the port nets would have to cross their tiles on M7, on
the same tree database. Global routing then ended with 1,755 tracks of
overflow, 1,702 of them on M6, and stopped with GRT-0116, so that trial was
not taken either.

Stages
------

The run stopped when its machine stopped, during the finishing stage that
followed the ECO. Its databases were lost with the machine, so it has no
sign-off figures; the figures below are those of the stage logs read while it
ran.

========================================  =========================================
stage                                     figure
========================================  =========================================
clock tree (stage report, SS)             setup -4.5 ps (TNS -0.02 ns), hold
                                          +18.3 ps, 69,254 cells
global route                              0 overflow, 1,526,608 um, 9 min
detailed route (14 threads)               0 violations, 44 min
ECO round 1, extracted, before repair     setup -81.6 ps (TNS -8.87 ns), hold
                                          -11.9 ps, 61 slew misses
ECO round 1, estimate after repair        -7.5 ps after sizing, +3.3 ps after
                                          buffering, hold +8.0 ps
ECO round 1, changes                      307 cells added, 273 resized, 913
                                          threshold swaps, 1,342 nets rerouted
ECO round 1, on its own routes            setup -80.3 ps (TNS -2.43 ns) at
                                          ``u_tile_express_s/rx_flit[108]``, hold
                                          -2.0 ps, 58 slew misses; 0 routing
                                          violations
ECO round 2                               stopped in repair_design with EST-0104
========================================  =========================================

The first round took 63 minutes. Before its repair the worst path ran from
``u_eject.show[2]_reg`` (an SDFHx1) through a BUFx24 carrying 66 fF to
``local_out_flit[30]``. On its own routes the round's worst path was an
express south input again: its repair_design had put a new buffer at the far
end of the 30.5 fF port net, which added 51.6 ps.

The second round read the first one's routed database and stopped at once,
in repair_design, with EST-0104 (inconsistent parasitics state). Scratch
sessions on that database traced it: with the round's own order (placement
estimates, the SPEF of each corner, then remove_fillers, the routing rules and
the incremental global route) repair_design stopped the same way, and with the
routing rules left out too; with remove_fillers straight after read_db, before
any estimate, repair_design completed. The ECO stage was set back to one round
(0e5f2e7) for this run, and its result taken from the first round's database,
whose inputs are the same as the one-round stage's (``route.odb`` and the
round's input were byte-equal). The fix, the fill removed first, and the two
rounds came after it (``flow/common/eco.tcl``, ``flow/eco.mk``).

Nothing was repaired by hand.
