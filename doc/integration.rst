Tunja-RTR integration notes
===========================

Tunja-RTR is placed 64 times on each die of the wafer-scale processor, one
router per tile of the fabric. These notes list what you need to place it on a
die, connect it and bring it up. The function is in the specification
(*Tunja-RTR specification*) and the ports and registers in the interface
document (*Tunja-RTR interface*).

Views
-----

``make tile-abstract`` writes the tile's abstract for the top under
``build/flow/port_tile``: ``port_tile.lef`` and ``port_tile_slow.lib`` and
``port_tile_fast.lib``, each Liberty file written in a session of its own from
an SDC without a driving cell. They are taken from the placed tile for now. The
router's own LEF and Liberty, and the GDS, netlist, SPEF and SDC of both levels,
come from the routed databases, which the flow does not build yet. Figures that
rest on the macros' typical-only timing view are estimates.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
Both clocks must run while their reset is asserted. ``rst_n`` must be applied
to every router of the fabric at once and held for at least 40 ns, because the
credit state of each link is reset on both sides together. ``presetn`` can be
applied alone at any time, and it leaves traffic and the register file as they
are. Budgets at the pins count from the mean clock arrival at the router's
registers, so the die's clock tree should deliver ``clk`` to the router's clock
pin with the insertion delay that the router's Liberty view gives.

Bring-up
--------

After ``rst_n`` ends, the router initializes its estimate and weight memories
in 64 cycles, and ``STATUS`` bit 0 then reads 1. Configure it in this order:

1. Write ``COORD`` and ``EXPRESS_SPAN`` (the span the express links are wired
   for).
2. Write ``LINK_DISABLE`` with every link that has no partner at the edge of
   the fabric. A router whose mesh tile is marked bad in the fuse map must be
   left out of the fabric. A failed mesh link must be replaced by its spare
   before traffic starts.
3. Write the 64 ``PROBE_TARGET`` registers and ``CLASS_ENABLE``.
4. Start traffic.

``PROBE_INTERVAL`` resets to 0, so no probe is sent until software writes it.
Write it at step 4, after the targets and the class enables.

Floorplan and power
-------------------

The router is a rectangle of about 2:1 with the mesh tiles in the north row and
the express tiles in the south row. North and south links sit on their own
edges over columns 1 and 2, east and west links on their edges at the height of
the band between the rows, and the local port and APB on the west half of the
south edge. A 20 x 20 um keep-out at the south-east corner holds the fuse bank
and takes no cells and no routing on M1 to M7. The router routes signals on M1
to M7. Its supply comes on M8 and M9 from bumps at a 50 um pitch, alternating
VDD and VSS, with no bump at the fuse corner. Of the 3% static IR budget at
1.25 times full-load power, the router's top level takes 1.9% and each tile
0.5%, so the die's grid must hold its own drop to what is left.
