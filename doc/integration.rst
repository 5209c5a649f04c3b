Tunja-RTR integration notes
===========================

Tunja-RTR is the router of the processor's 2D fabric, and you place it 64 times
on every die. Each router has a mesh link and an express link on each side and
a local port to its compute cluster. It comes as one hard block, the top
(``tunja_rtr``) with eight copies of the port tile (``port_tile``) inside.
The function is given in the specification (*Tunja-RTR specification*), and
every port and register in the interface document (*Tunja-RTR interface*).

Every figure below names the run that made it. Unless a figure says
otherwise, it comes from the router built from a clean checkout of 3639bfa
(``port_tile_route_12`` and ``tunja_rtr_route_10``). The port timing comes
from ``tunja_rtr_route_11``, the top's stages from the clock tree on, run again
at 99dc881 on that placement, and the clocking figures from ``tunja_rtr_eco_7``: the top of ``tunja_rtr_route_14`` (built at
1cf15ee on the tile of ``port_tile_route_13``) after its ECO's two rounds in
the chain at 5bdea79 (the ECO repairs data paths only). The tile is signed off
and the top is not.

Placing the router
------------------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The router is a rectangle of 458.9 x 229.5 um, 105,328 um2 against the
specification's limit of 107,300 um2 (``tunja_rtr_route_10``). Its tiles
(100.2 x 61.0 um) stand in two rows of four, the north row in R0 and the south
row mirrored (MX), around a band that holds the top's logic. The outline is
derived from the tile's width.

Place every router in R0. The link ports are named after the edge they stand
on, and y in ``COORD`` grows to the north, so a router that is mirrored or
rotated on the die would face its links to the wrong neighbours.

Pins
~~~~

Every signal pin stands on the outline. Each link has 302 pins (144 flit bits,
valid and six credit bits each way), spread evenly over its stretch.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - ports
     - edge
     - stretch
     - layer
   * - ``mesh_n_*``, ``express_n_*``
     - north
     - x = 6 to 224 um
     - M7
   * - ``local_in_*``, ``local_out_*``, ``apb_*``, ``pclk``, ``presetn``,
       ``rst_n``, ``scan_*``, ``test_mode``
     - south
     - west half, west of the clock pin
     - M7
   * - ``clk``
     - south
     - x = 219.5 um, alone
     - M7
   * - ``express_s_*``, ``mesh_s_*``
     - south
     - x = 231 to 435 um, the express link in the west half (over its own tile)
     - M7
   * - ``mesh_e_*``, ``express_e_*``
     - east
     - height of the band
     - M4 and M6 in turn
   * - ``mesh_w_*``, ``express_w_*``
     - west
     - height of the band
     - M4 and M6 in turn

The north and south stretches are those of ``tunja_rtr_route_check_2`` on the
frozen outline, where two links over two tiles give 3 wires per um on M7 and
global routing ends without overflow. The clock pin stands below the channel
between tile columns 1 and 2, where the trunk of ``tunja_rtr_cts_6`` rises at
x = 219.5 um. All these positions move with the tile's width.

Connect each link to its partner bit for bit, ``tx_flit`` and ``tx_valid`` to
the partner's ``rx_flit`` and ``rx_valid``, and the partner's ``rx_credit`` to
``tx_credit``. A mesh link joins neighbours, and an express link joins routers
``EXPRESS_SPAN`` steps apart in the same row or column.

Fuse keep-out
~~~~~~~~~~~~~

The south-east corner holds a 20 x 20 um keep-out for the fuse bank with this
router's spare-link and bad-tile map (x = 437.2 to 457.2 um and y = 0 to 20 um
on the frozen outline). The router has no cells in it and routes nothing there
on M1 to M7. Only its M8 and M9 straps cross it. The bump site at the centre of
the keep-out, (447.2, 10.0) um, belongs to the fuse bank. It feeds fuse
programming, not the core, and the router has no supply pin there.

Bumps
~~~~~

The bumps stand on a 50 um grid of 9 columns by 5 rows from (47.2, 10.0) um.
Bump (*c*, *r*), counted from the west and from the south, is VDD when *c* +
*r* is even and VSS when it is odd. The grid is aligned so that bump (8, 0) is
the fuse bank's, which leaves 22 VDD and 22 VSS bumps for the core. The router's
M8 and M9 straps run 2 um either side of each bump column and row, VSS on the
low side, with a second pair halfway between. The grid follows the keep-out, so
it moves with the outline as well.

Views
-----

``make views`` writes the hand-off views into ``build/views/``:

* the router's GDS with the eight tiles merged into it,
* the netlists,
* LEF abstracts of the tile and of the whole router, with M1 to M7 blocked and
  the M8 and M9 supply pins at the bump sites,
* Liberty at the slow, typical and fast corners, with the clock pin's
  insertion delay,
* SPEF for each extraction corner,
* SDC for each mode (functional and shift),
* a manifest.

The views are taken from the routed databases, and each is read back by the
tool that uses it (OpenROAD for LEF, OpenSTA for Liberty, SPEF and SDC, KLayout
for GDS). The router's Liberty keeps the clock pin's insertion delay, which
OpenSTA adds to the arcs, so set the pin's latency from it only once. ASAP7 has
one set of extraction rules, so each level's SPEF serves all three corners.
The register files have no layout of their own and stand in the router's GDS as
references only. The register files have a
typical timing view only, and the router's timing through them is budgeted at
1.5 times the typical figures with a 10% derate. Treat the Liberty arcs that
pass through them, such as ``local_in`` to the weight read, as estimates.

Clocks
------

``clk`` runs at 1.0 GHz, and ``pclk`` at 100 MHz, asynchronous to it. In shift
both run at 100 MHz. The budgets at the router's pins count from the mean clock
arrival at its registers, not from the ``clk`` pin (*Tunja-RTR
specification*, section Timing budgets). Your clock tree must therefore be
balanced to the router's registers. Deliver ``clk`` to each router's pin
earlier than to your own registers by the insertion delay that the router's
Liberty gives for the pin, so that the two routers of a link and your logic at
the local port are clocked together.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - figure at SS
     - limit
     - routed (``tunja_rtr_eco_7``)
   * - ``clk`` insertion delay
     - 595 ps
     - 538.4 ps (331.0 ps at FF)
   * - ``clk`` setup skew between registers
     - 100 ps
     - 92.5 ps (60.4 ps at FF); hold skew 155.3 ps (99.1 ps at FF)
   * - ``clk`` at the tiles' registers
     -
     - 417.5 to 489.3 ps
   * - ``clk`` at the top's flip-flops
     -
     - 394.0 to 492.9 ps
   * - ``clk`` at the top's register files
     -
     - 426.7 to 538.4 ps
   * - ``pclk`` setup skew between registers
     - 100 ps
     - 19.6 ps (7.1 ps at FF)

The figures are from ``make clock-tree`` on the routed databases of
``tunja_rtr_eco_7`` (the tree of ``tunja_rtr_route_14``, which the ECO leaves
as it is). Skew is taken between registers joined by a path, so a clock gate's
enable check against its own clock pin does not count. With those checks
counted, the clk setup skew reads 213.0 ps. The worst clk hold pair is an
injection-lane flop against the write clock of the injection queue's register
file, which is the latest clock pin. Each register file's clock gate hangs by
timing on a tree net, which brought the setup skew down from 161.8 ps
(``tunja_rtr_route_8``) to within 100 ps, but not the hold skew.

The skew that matters at the ports is between the port registers. Every link's
input and output registers are in the tiles, and the local port's are in the
top. Sign-off measures this skew at each level against the level's mean clock
arrival. The top of ``tunja_rtr_route_10`` read 68.4 ps at SS against the
50 ps limit. In ``tunja_rtr_route_11`` the tree stage hangs the local port's
late flops on earlier nets of the band's tree, and sign-off's port skew
passes; those 23 flops' clock pins then missed the 60 ps slew limit at TT (up
to 98.6 ps). Since ``tunja_rtr_route_13`` each group of such flops has a clock
buffer of its own, standing within 39 um of its tree net's driver, and
sign-off passes the port skew (48.9 ps at SS on ``tunja_rtr_eco_7``). One
clock pin inside the top, ``grant_vc[22]_reg/CLK``, still reads 74.4 ps of
slew at TT against 60 ps on that run: its flop stands 91.1 um from its leaf
buffer.

``pclk`` clocks the APB slave, its end of the handshake and the reset
synchronizers of its own domain. The router
crosses between the two clocks itself, through a toggle handshake with two-flop
synchronizers, and its SDC bounds those paths to one ``clk`` period. You can
therefore take ``pclk`` from any source, with no relation to ``clk``.

Port budgets
------------

The router was built to these delays outside its pins, which the SDC of each
mode states. Every input has a shortest delay of 0 and is driven by a
``BUFx2_ASAP7_75t_R``, and every output drives 5 fF.

=================================== ======== =========== ============ ======
ports                               clock    input delay output delay mode
=================================== ======== =========== ============ ======
mesh links                          ``clk``  350 ps      350 ps       func
express links                       ``clk``  500 ps      500 ps       func
local port                          ``clk``  400 ps      400 ps       func
APB                                 ``pclk`` 4.5 ns      4.5 ns       func
``scan_in``, ``scan_out`` 35 to 0   ``clk``  3.0 ns      3.0 ns       shift
``scan_in``, ``scan_out`` 36        ``pclk`` 3.0 ns      3.0 ns       shift
=================================== ======== =========== ============ ======

``rst_n`` and ``presetn`` feed only synchronizers, and the SDC bounds their path
inside the router to one ``clk`` period. How each budget is split between the
top and the tiles is given in the specification (*Tunja-RTR specification*,
section Timing budgets).

Note that the budgets of the two ends of a link do not add up to one period. A
mesh output may reach its pin 650 ps after the clock, while the partner's input
budget takes its arrival at 350 ps. Time every link on the die from the Liberty
arcs of both routers and your wire, not from the budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - figure at SS, after routing
     - limit
     - ``port_tile_route_12``, ``tunja_rtr_route_11``
   * - top, output setup at the die pins
     - 0
     - -22.3 ps on 5 outputs, ``local_out_flit``
   * - top, setup
     - 0
     - -52.0 ps on 125 endpoints, led by the express inputs' paths through
       the top to the tile pins
   * - top, hold at FF
     - 0
     - -3.2 ps on 2 endpoints, ``local_in_flit`` into an injection lane
   * - tile, output setup
     - 0
     - met
   * - tile, setup
     - 0
     - +21.1 ps

The top is not signed off, so until it is, take the Liberty views of the
router as a view of a design that still misses its own paths. The tile's
views are signed off.

Resets
------

The router has two resets, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``.
Both are active low and asynchronous. Both clocks must run while either reset is
asserted, and each reset must be held for at least 40 ns (4 ``pclk`` cycles), so
that both clock domains and the handshake between them see it.

Apply ``rst_n`` to every router of the fabric at once, because the credit state
of a link is reset on both sides together. A router reset alone would leave cut
packets and stale credits in its neighbours. ``presetn`` can be applied alone at
any time. It leaves traffic and the register file as they are and abandons an
APB access in progress. At power-on, assert both. They may be released in either
order.

After ``rst_n`` rises, the router leaves reset in this order:

=================================== ===============================================
edge after ``rst_n`` rises          what happens
=================================== ===============================================
``clk`` edges 1 and 2               the whole router is still in reset
``clk`` edge 3                      the top runs, and 64 cycles of initialization
                                    start
``clk`` edge 4                      the tiles run
``clk`` edge 3 + 64                 initialization ends, after which ``STATUS`` bit 0
                                    reads 1 and ``local_in_ready`` can rise
``pclk`` edges 1 and 2              an access completes at once with
                                    ``apb_pslverr``
``pclk`` edge 3                     either of the two
``pclk`` edge 4 on                  accesses complete normally
=================================== ===============================================

After ``rst_n`` falls, the top is held in reset from the third ``clk`` edge and
the tiles from the fourth. ``local_in_ready`` is low from the second edge,
``local_out_valid`` from the third and ``tx_valid`` and ``rx_credit`` from the
fourth, and every flit in the router is lost. At power-on the outputs are
undefined until those edges, because the synchronizers start in an unknown
state. The full rules, including the outcome of an access that a reset cuts,
are in the specification (*Tunja-RTR specification*, section Clocks, modes and resets).

Scan and test mode
------------------

Scan is full, and every flip-flop is on one of 37 chains, none of which mixes
clocks. Bits 31 to 0 of ``scan_in`` and ``scan_out`` are the tiles' chains, four
for each tile, bits 35 to 32 the top's own ``clk`` chains and bit 36 its
``pclk`` chain (*Tunja-RTR interface*, section Scan chains).

============ =========== ============= ==============================
mode         ``scan_en`` ``test_mode`` clocks
============ =========== ============= ==============================
functional   0           0             ``clk`` 1.0 GHz, ``pclk`` 100 MHz
shift        1           1             both at 100 MHz
============ =========== ============= ==============================

The tiles' chain ends pass through an AND with ``test_mode``, so
``scan_out[31:0]`` stay at 0 in functional mode. The scan flip-flops (``SDFH``)
have only an inverted output, so a bit leaves a chain of *n* flip-flops inverted
*n* times. The flow lists each chain's flip-flops in shift order in
``scan_chains.txt`` beside each level's routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - ``tunja_rtr_route_10``
   * - tile chain length
     - 1,496 and 1,497 flip-flops
   * - top chain length, ``clk``
     - 1,753 and 1,754 flip-flops
   * - top chain length, ``pclk``
     - 70 flip-flops
   * - all 37 chains shifted in the routed netlist (``make scan-sim-top``)
     - pass, 3,608 cycles, 78,569 bits compared
   * - shift power
     - not measured

The longest of these chains (1,754 flip-flops) shifts in about 18 us at 100 MHz.
The specification estimates shift power at about 60% of full-load power, since
every clock gate is open in shift.

Supply and IR drop
------------------

The router takes its supply on M8 and M9 from the bumps alone, and its own M8
and M9 grid feeds every tile. The static IR drop limit is 3% of the supply on
each rail at 1.25 times full-load power, counted from the bumps. The drops of
the two levels add, so the limit is shared out between them. Sign-off simulates
the full load itself, at which the limit is 2.4%.

========== =========================== ===========================
level      share at the simulated load share at 1.25 x full load
========== =========================== ===========================
top        1.9%                        2.375%
each tile  0.5%                        0.625%
========== =========================== ===========================

The router takes the whole 3%, so any drop ahead of the bumps must be budgeted
outside it. The express east tile (south row, column 3) is nearest the fuse
bank's bump, and its flip-flop arrays see the worst drop.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - ``tunja_rtr_route_10``
   * - ``signoff`` IR at the simulated load
     - pass at both levels (top 1.70% VDD and 1.44% VSS)
   * - ``make ir`` at 1.25 x full load, top
     - 3.07% VDD and 2.83% VSS, estimate
   * - ``make ir`` at 1.25 x full load, both levels
     - 3.44% VDD and 3.27% VSS, estimate
   * - full-load power at TT (``make power``)
     - 79.8 mW, 8.4 mW of it register-file estimates
   * - idle power at TT
     - 10.8 mW
   * - 25% load power at TT
     - 48.1 mW

The figures of ``make ir`` are estimates, because they take the register files
at fixed figures times their measured accesses per cycle. The drop at 1.25
times full load misses the limit, with its worst point on the register-file
macros in the west of the band. Plan the supply at the bumps for 1.25 times
79.8 mW, about 100 mW a router.

Software bring-up
-----------------

The router leaves reset with ``PROBE_INTERVAL`` at 0, so it sends no probe, and
with every path class enabled. It takes no local flit until its initialization
is done. Bring the fabric up in this order:

1. Replace every failed mesh link by its spare link from the fuse map before any
   traffic. The router has no register for this. The escape VC needs every mesh
   link, so a die on which a router's mesh tile is marked bad and cannot be
   repaired is not supported. The fabric must be a complete rectangle of
   working routers.
2. After ``rst_n`` ends, wait until ``STATUS`` bit 0 reads 1. Repeat an access
   that ends with ``apb_pslverr`` in the first ``pclk`` cycles after the reset.
3. At every router of the fabric, write ``COORD``, ``EXPRESS_SPAN`` and
   ``LINK_DISABLE``. Finish this at every router before any router starts probes
   or traffic, because each router routes by its own coordinates and mask.
4. Write the 64 ``PROBE_TARGET`` registers and ``CLASS_ENABLE``.
5. Write ``PROBE_INTERVAL`` last. The first probes, for group 0, are due one
   cycle after the write.
6. Start traffic on ``local_in``.

``local_in_ready`` rises when initialization ends, before the router is
configured, so the cluster must hold ``local_in_valid`` low until step 6.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - register
     - address
     - what to write
   * - ``COORD``
     - 0x004
     - x of the router in bits 6:0 and y in bits 14:8
   * - ``EXPRESS_SPAN``
     - 0x008
     - the span that the express links are wired for, 2 to 15 (4 after
       reset). A smaller value can send an express packet back and forth past
       its destination.
   * - ``LINK_DISABLE``
     - 0x014
     - bits 3:0 close the mesh links north, east, south and west, and bits 7:4
       the express links in the same order. Set a bit for every link with no
       partner at the edge of the fabric, and for a failed express link at both
       of its routers.
   * - ``PROBE_TARGET[g]``
     - 0x100 + 4\ *g*
     - x and y of the router that the probes of group *g* go to
   * - ``CLASS_ENABLE``
     - 0x010
     - the path classes that local packets may take: bit 0 mesh, 1 express,
       2 detour A, 3 detour B (0xF after reset)
   * - ``PROBE_INTERVAL``
     - 0x00C
     - cycles between probes of a class. 1,024 is the probe rate of the idle
       workload, and 0 stops the probes.

Write ``COORD``, ``EXPRESS_SPAN`` and ``LINK_DISABLE`` again only while the
router is idle, because a head that is already routed keeps its outputs
(*Tunja-RTR interface*, section Where requests meet). A change of
``CLASS_ENABLE`` acts on every local head taken after the write, and with no class enabled
every local packet takes the mesh class. ``FLITS_OUT`` counts the flits that
left each output and ``PROBE_DROPS`` the probes dropped at a full turnaround.
