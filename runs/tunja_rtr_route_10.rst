Both levels from a clean checkout of 3639bfa
============================================

``make -j2 tile-abstract top-final views FLOW_CORES=7`` was run from a clean
checkout of 3639bfa with an empty build folder, so that the top's synthesis and
placement ran beside the tile's tree and route. Both sign-off runs and the
project's checks followed, four at a time, instead of one after another as
``scripts/signoff_all.sh`` runs them. The tile was signed off as soon as its
routed views were written. The build took 4 h 29 min to the hand-off views.

This is the first complete run with the top's registers kept through synthesis
(e2e061e, cb3172a), M7 open over the tiles at global routing, the register
files clocked with their flops (17a83e7), the ejection entry written for every
data flit (4e06830, 655c6bf) and the timing ECO in the chain.

The verdicts::

  SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tunja_rtr (not signed off): 25 passed; failed: rtl, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's ``rtl`` failed only on its pending row, which the run's checkout
still held and which nothing fails under now, and ``clocks`` failed on the
port skew, which had no pending row. Both rows were put right, and the run
with ``--record`` that followed on the same databases gives::

  SIGNOFF OPEN tunja_rtr (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its 18 figures stand in ``runs/signoff.csv``.

The tile (``port_tile_route_12``) is the same layout as ``port_tile_route_11``,
with setup +21.1 ps and hold +2.9 ps.

Stages of the top
-----------------

====================================  ==========================  ==========================
figure                                ``tunja_rtr_route_8``       ``tunja_rtr_route_10``
====================================  ==========================  ==========================
placement, setup at SS (estimates)    not recorded                -7.4 ps (TNS -0.11 ns)
clock tree, setup / hold at SS        not recorded                -4.5 ps / +18.3 ps
global route overflow                 0                           0 (wirelength 1,568,901 um)
detailed route violations             0                           0
ECO, before repair (extracted)        no ECO in the chain         -212.7 ps, hold -25.5 ps, 119 slew
ECO, after repair (its estimate)      no ECO in the chain         +3.1 ps, hold +8.0 ps, 49 slew
ECO, after its route (extracted)      no ECO in the chain         -195.6 ps, hold -2.9 ps, 96 slew
sign-off setup at SS                  -130.7 ps (614)             -195.6 ps (285 of 17,366)
sign-off output setup at SS           -117.2 ps (89)              -71.9 ps (60 of 1,391)
sign-off hold at FF                   -11.5 ps (41)               -3.3 ps (4)
slew, pins over at SS / TT / FF       406 / 80 / 37               95 / 50 / 45
port skew at SS                       31.6 ps                     68.4 ps (limit 50 ps)
rtl check                             fails on 489 registers      passes
cells after the tree                  not recorded                69,197
====================================  ==========================  ==========================

Why the ECO fell back
---------------------

The ECO's own report after its repair reads::

  eco: after sizing, setup 3.1 ps (tns 0.0 ps), hold -25.5 ps, 49 slew and 0 capacitance misses
  eco: repaired, setup 3.1 ps (tns 0.0 ps), hold 8.0 ps, 49 slew and 0 capacitance misses

and after its detailed route and a fresh extraction::

  eco: after, setup -195.6 ps (tns -22262.9 ps), hold -2.9 ps, 96 slew and 0 capacitance misses
  eco: after, slow max -195.6 ps at u_alloc.g_switch[8].u_arbiter.last_grant[5]_reg/D

The routed database was timed twice in one session, with the extracted SPEF and
then with placement estimates, on the same 30 worst endpoints. The endpoints
that read -195.6, -193.8 and -192.4 ps with the SPEF read -6.2, -4.7 and
-3.4 ps with the estimates, and the whole top reads -27.0 ps (TNS -0.26 ns)
with the estimates against -195.6 ps (TNS -22.3 ns) with the SPEF, in the
functional mode at SS. The layout is the same in both, so the gap is the
estimate. The ECO reads placement estimates ahead of the SPEF, so that the nets
that it creates or changes have wires, and its +3.1 ps rests on those estimates
for every net that it touched. Which nets the resizer estimated again after
sizing was not traced. In a session on the routed database, a ``replace_cell``
of the driver of ``net28616`` kept the net's extracted 34.3 fF, and
``repair_timing`` in that session crashed in the global router's
``addDirtyNet`` (signal 11) before its first move, so the question stays open.

On the worst path the gap sits on a few wires in the band. Three of them:

======================================  ===========  ==========  ====================
net (driver)                            extracted    estimated   extracted wire delay
======================================  ===========  ==========  ====================
``net28616`` (``place28617``, 19 loads)  34.3 fF      22.4 fF     122.4 ps, 367 ps slew
``_33802_`` (``_70227_``, 3 loads)       23.4 fF      9.2 fF      49.9 ps, 204 ps slew
``net34783`` (``place34784``, 47 loads)  20.1 fF      14.4 fF     45.2 ps
======================================  ===========  ==========  ====================

``_33802_`` spans 50 um from (304, 93) to (254, 90) and carries two and a half
times the estimate's wire. The band between the tile rows carries the crossbar's
wires as well, so the allocator's nets are routed longer, and lower, than
a Steiner tree at the platform's average RC. Placement sees -7.4 ps and does
not size these paths for what routing gives them.

The fix is at placement and in the ECO, and is not yet made. The placement
estimate for the top should be calibrated to the band's extracted wires (the
ratio above), so that repair at placement and after the tree sizes these
paths, and the ECO should time the nets that it changes by their global routes
instead of placement estimates. Placing the output arbiters' logic closer to
their grant registers would shorten the wires themselves.

Other misses
------------

The outputs miss on ``u_eject.show[2]`` into ``local_out_flit[105]`` (-71.9 ps,
from -117.2 ps). Hold at FF misses by 3.3 ps on four endpoints, from
``local_in_flit[19]`` into the weight register file's ``raddr_in[5]``. The slew
misses are the allocator's band nets above and repeaters behind the input
ports. The port skew at SS rose to 68.4 ps (22 of 2,621 port registers over,
``u_inject.lane_flits[0][5]`` at 518.6 ps against a mean of 450.2 ps). That
register hangs on the tree of the top's registers, which passes three delay
buffers (``delaybuf_33_clk`` to ``delaybuf_35_clk``) and five levels of clock
buffers to ``clkbuf_leaf_27_clk_regs``, a leaf of six flops and a dummy load
(``clkload55``). The delay buffers balance the band against the tiles, so the
local port's registers on this branch are clocked late. The miss appeared
with the register-file clock change (17a83e7), which also shortened the clk
skew between registers.

Project checks
--------------

=====================  ==================================================================
check                  result on ``tunja_rtr_route_10``
=====================  ==================================================================
flat-timing            setup -195.6 ps at SS (TNS -31.2 ns, 677 endpoints), hold met at SS and FF (+2.9 ps at FF); fails because the two FF hold rows of the pending list now pass, and those rows are removed
clock-tree             clk insertion 550.8 ps at SS and 336.1 ps at FF, met; clk skew between registers 115.2 ps setup and 132.9 ps hold at SS, missed, 78.6 and 88.5 ps at FF; pclk 24.3 ps
shares                 passes (SLVT 8.2% of 195,725 cells, gated flops 95.5%, tile utilization 58.0%, channels 9.98 to 10.03 um)
power                  idle 14.12% of full load, met; partial 63.02%, missed; full load 79.8 mW at TT, 8.4 mW of it register-file estimates
queue-idle             0 of 21,740 idle cycles with a queue macro enabled, met
scan-sim-top           37 chains shifted through the routed netlist, 78,569 bits compared, no mismatch, passes
scan-sim-tile          4 chains, 6,395 bits compared, passes
xcheck                 no control signal unknown in 598 cycles, passes
ir                     estimate at 1.25 times full load: top 3.07% VDD and 2.83% VSS against 2.375%, with the tile's own drop 3.44% and 3.27% against 3%, missed; tile 0.37% and 0.44%, met
=====================  ==================================================================

Nothing in this run was repaired by hand.

Pictures
--------

``runs/tunja_rtr_place.png``, ``runs/tunja_rtr_cts.png`` and
``runs/tunja_rtr_final.png`` are the pictures that the flow
(``flow/common/picture.tcl``) draws of this run's placed, clock-tree and
final databases. ``runs/tunja_rtr_ir_VDD.png``, ``runs/tunja_rtr_ir_VSS.png``,
``runs/port_tile_ir_VDD.png`` and ``runs/port_tile_ir_VSS.png`` are the maps
that ``make ir`` (``scripts/ir/ir.py``) draws at 1.25 times full load. The
top's worst drop lies on the register-file macros in the west of the band,
whose power is an estimate.
