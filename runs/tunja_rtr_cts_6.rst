Top, clock trunk to the tiles
=============================

The tree of the changed top (``tunja_rtr_place_10``) was built with
``make top-cts FLOW_CORES=10`` on the routed views of the changed tile, whose
own tree now takes 107 to 136 ps from its clock pin at SS (its view's clock
tree path, kept in ``port_tile_slow.latency``). The builder made the band's
tree alone; ``cts_trunk.tcl`` then built the trunk to the eight tile pins::

  flow: clock trunk from (219.5, 64.9) to the centre (219.5, 114.8), taps at (54.2,114.8) (164.4,114.8) (274.6,114.8) (384.8,114.8)
  flow: top flops at 462.1 ps, tile registers at 406.3 ps (284.6 at the pins)
  flow: top flops at 462.1 ps, tile registers at 434.3 ps (312.7 at the pins)
  flow: top flops at 462.1 ps, tile registers at 457.8 ps (336.1 at the pins)
  flow: 2 delay buffers balance the band against the tiles
  flow: result cells 69632 area_um2 9894.6 slvt_pct 5.4 flops 7098 gated_pct 82.6
  flow: result wns_ps -18.2 tns_ps -173.2 hold_ps 26.5

The trunk reaches every tile pin at about 285 ps before the balancing buffers
(the clock port's driver and the 50 um wire to the root take about 54 ps of
it), so the planned 250 ps for the trunk is missed by about 35 ps. The band's
tree is the deeper branch: its flops average 462 ps, so the tiles were delayed
to 336 ps, and the tiles' registers meet the band's mean at about 458 ps.

Figures at SS with placement wires (the stage report's ``report_clock_skew``
and ``report_clock_latency``):

==================================  =============================
figure                              ``tunja_rtr_cts_6``
==================================  =============================
tile pins                           336 ps, mean late arrival
latest clock pin                    582 ps, late arrival (a weight macro's rclk)
earliest clock pin                  296 ps, early arrival (``u_tile_mesh_e``)
setup skew, clk                     224.8 ps (``eject_valid_reg`` at 480 ps against a flop at 266 ps)
worst setup slack                   -18.2 ps (TNS -0.17 ns)
worst hold slack                    +26.5 ps
==================================  =============================

What went wrong on the way
--------------------------

Three faults of the script were found on the frozen top (``tunja_rtr_place_9``)
before this run, by timing the trunk on the builder's saved database:

* The east pair of columns was never connected: the column index that picked
  the taps was also the loop's counter. Four tile pins had no clock, and the
  mean arrival that the balancing read was half the true one. The script now
  fails when a tile pin is left unconnected.
* Arrivals were read before the SDC was sourced again, so the clock port's
  driver and the derates were missing and the new buffers were not traced as
  clock cells. The SDC is now read in every balancing round.
* The tile's Liberty clock tree path was suspected of being counted twice. It
  was not the cause, but the routed views now have it zeroed like the placed
  ones, since their arcs hold the tile's tree.

What is open
------------

The setup skew of 224.8 ps comes from the band's own tree: the builder leaves
some flops behind gates near 266 ps while the ejection register stands at
480 ps, and the register files' clock pins, hung on leaf nets after the tree,
reach 582 ps. Insertion and skew across the hierarchy were not measured with
``make clock-tree``, which needs the routed levels.
