Both levels from an empty build folder: south pins over their tiles, port clock buffers near their drivers, ECO in two rounds
=============================================================================================================================

Both levels were built from an empty build folder at 815bd93, the tile with
``make tile-abstract FLOW_CORES=7`` beside the top's synthesis and placement
(``FLOW_CORES=7``), and the top from the clock tree on with
``make top-final views FLOW_CORES=13``, beside the tile's sign-off
(``signoff run signoff/port_tile.toml -j 2``). Against ``tunja_rtr_route_12``
three things changed:

- The express south link's pins stand over its own tile, in the west half of
  the south stretch, and the mesh south link's over column 3
  (``flow/tunja_rtr/pins.tcl``, bf07259). The floorplan puts
  ``express_s_rx_flit`` at x = 231.6 to 280.3 um, over ``u_tile_express_s``
  (x = 224.4 to 324.7 um), and ``mesh_s_rx_flit`` at x = 334.3 to 383.0 um.
- The ECO removes the fill before it estimates or reads any parasitics, and
  runs two rounds again (``flow/common/eco.tcl``, ``flow/eco.mk``, bf07259).
- A port-path clock buffer more than 30 um from its tree net's driver moves
  halfway to it and may be hung again within 30 um
  (``flow/tunja_rtr/cts_ports.tcl``, 815bd93).

The tile (port_tile_route_13)
-----------------------------

The tile's inputs are those of ``port_tile_route_12``, and it came out the
same: 15,703 cells, 3,325.2 um2, setup +15.4 ps and hold +21.6 ps in the
finishing stage's report at SS. Its sign-off in this build folder::

  SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +21.1 ps at SS and hold +2.9 ps at FF (74 minutes at ``-j 2``).

The top's stages
----------------

========================================  ==============================  ==============================
figure                                    ``tunja_rtr_route_12``          ``tunja_rtr_route_13``
========================================  ==============================  ==============================
placement, setup / hold at SS             (placement of route_10)         -5.6 ps (TNS -0.09 ns) /
(stage report)                                                            +31.3 ps; 65,602 cells
clock tree, setup / hold at SS            -4.5 ps (TNS -0.02 ns) /        -13.6 ps (TNS -0.13 ns) /
(stage report)                            +18.3 ps; 69,254 cells          +18.7 ps; 69,264 cells
mean clock of the top's flops             493.7 ps, 3 delay buffers       476.2 ps, 1 delay buffer
port-path flops from the mean             within 24.5 ps, 8 buffers       within 13.6 ps, 9 buffers
port buffers from their nets' drivers     40 to 76 um                     19.1 to 38.8 um
global route                              0 overflow, 1,526,608 um,       0 overflow, 1,515,397 um,
                                          9 min                           10 min
detailed route                            0 violations, 44 min at 14      0 violations, 51 min at 13
                                          threads                         threads
ECO round 1, extracted, before repair     -81.6 ps (TNS -8.87 ns), hold   -72.4 ps (TNS -4.49 ns), hold
                                          -11.9 ps, 61 slew misses        -5.4 ps, 52 slew misses
========================================  ==============================  ==============================

On the tree database, in a scratch session with placement estimates at SS,
the nine port buffers' inputs see 27.8 to 49.7 ps of clock slew and their
flops 20.2 to 42.8 ps (``tunja_rtr_route_12``: 37.9 to 117.8 ps at the
buffers' inputs).

Before the ECO's first round the worst path is no longer an express input's
but the allocator's (``u_alloc.g_switch[2].u_arbiter.first_at[0]_reg/D``),
and the total negative slack is half of ``tunja_rtr_route_12``'s.

The ECO's first round
---------------------

The round's extraction and repair ran as on ``tunja_rtr_route_12``, with the
fill removed first::

  eco: before, setup -72.4 ps (tns -4494.6 ps), hold -5.4 ps, 52 slew and 0 capacitance misses
  eco: the 1217 nets of violating setup paths carry 1.20 times their estimated wire capacitance; changed nets are estimated at 1.20 times the platform's wire
  eco: after repair_design, setup -72.4 ps (tns -4297.4 ps), hold -5.4 ps, 5 slew and 0 capacitance misses
  eco: after sizing, setup -41.0 ps (tns -478.4 ps), hold -5.4 ps, 5 slew and 0 capacitance misses
  eco: after buffering, setup -19.4 ps (tns -391.7 ps), hold -5.4 ps, 5 slew and 0 capacitance misses
  eco: repaired, setup -19.4 ps (tns -326.4 ps), hold 8.0 ps, 5 slew and 0 capacitance misses
  eco: 393 cells added, 0 removed, 323 resized, 1374 Vt swaps, 1240 nets rewired
  eco: 1688 nets unrouted

Unlike route_12's round, the repair's own estimate did not reach zero: the
allocator's switch arbiters (``u_alloc.g_switch[*].u_arbiter.last_grant`` and
``first_at``) kept -19.4 ps after sizing and buffering. The repair took
61 minutes.

The round's detailed route then stopped about ten minutes in::

  [ERROR DRT-1231] Pin u_eject.buffer_flit\[15\]\[102\]_reg/D does not have access point
  eco: no access to u_eject.buffer_flit\[15\]\[102\]_reg/D
  eco: 1 nets unrouted after round 1
  eco: detailed route, round 2

and its second call, in the same session, did not route the changed nets
alone: its first pass ended with 36,828 violations, against 40,314 in the
route stage's first pass over the whole top, and its passes from the fifth to
the twentieth held at 16,214 to 16,218, mostly shorts and end-of-line spacing
on M2 and M3. The run was stopped there, 47 minutes into that call, since it
was not converging. The second detailed route in one session after a stopped
one is the fault to remove; the ECO stage has no database from this run.

Sign-off of the routed top without its ECO
------------------------------------------

To read this floorplan and tree at sign-off, the routed database
(``route.odb``, 0 routing violations) was finished without the ECO, by the
finishing stage's own ORFS steps (``do-finish do-gds``) called from a scratch
make target that is not part of the flow, and signed off into a folder of its
own (``signoff run signoff/tunja_rtr.toml -j 11 --out
build/signoff/tunja_rtr_noeco``, no ``--record``). These figures are of a top
that the flow's chain does not produce, since the chain has the ECO in it.
The finishing stage's report at SS reads setup -72.4 ps (TNS -4.51 ns) and
hold -0.8 ps on the flow constraints, with 69,264 cells.

The link inputs' wires on this run
----------------------------------

A Python count over a DEF written from the finished database gives, for the
144 flit inputs of each north and south link (wire from the die pin to the
first cell):

==============  ===========  =======  ============  ==================
link            median (um)  max      over 100 um   under 30 um of M7
==============  ===========  =======  ============  ==================
``express_s``   67.8         203.7    33            39
``mesh_s``      86.3         157.8    37            64
``express_n``   74.3         184.4    38            45
``mesh_n``      71.3         158.3    30            16
==============  ===========  =======  ============  ==================

With its pins over its own tile, half of the express south inputs run
straight up M7 to their buffer (``express_s_rx_flit[60]``: 65.7 um of M7 and
nothing else), but a quarter still leave M7 at the pin:
``express_s_rx_flit[126]``, whose input buffer ``input929`` stands at
(274.4, 66.4) um straight above its pin at x = 274.5 um, takes 203.7 um of
wire (82.2 um of M3, 57.1 um of M4, 0.3 um of M7) along the strip below the
tile and up a channel, and its buffer's input sees a 499 ps slew at SS, the
worst of the top. The 288 south-link input buffers stand in one row at the
band's lower edge, between x = 231 and 383 um, so every via stack from M7
down to their pins falls in the same few um of the band; that crowding, not
M7's capacity over the tile, is the likely reason for the detours, and it is
not yet traced further.

Its verdict line::

  SIGNOFF FAIL tunja_rtr (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

=====================================  ==============================  ==============================
sign-off item                          ``tunja_rtr_route_11``          ``tunja_rtr_route_13``, no ECO
                                       (after its ECO)
=====================================  ==============================  ==============================
setup at SS                            -52.0 ps, 125 of 17,366         -72.4 ps, 165 of 17,366
                                       (TNS -2.67 ns), an express      (TNS -4.33 ns),
                                       south input                     ``grant_out_vc[7]_reg`` to
                                                                       ``u_alloc.g_switch[2].
                                                                       u_arbiter.first_at[0]_reg``
output setup at SS                     -22.3 ps, 5 of 1,391            -30.2 ps, 12 of 1,391
                                                                       (``u_eject.show[11]_reg`` to
                                                                       ``local_out_flit[105]``)
hold at TT / FF                        met / -3.2 ps on 2              -0.2 ps on 1 / -5.4 ps on 23
                                                                       (no hold repair without the
                                                                       ECO)
slew, pins over at SS / TT / FF        70 / 38 / 37                    50 / 12 / 10, the worst
                                                                       ``input929/A`` (499 ps)
clock-pin slew at TT, port skew        98.6 ps on 23 pins, missed;     both met
                                       port skew met
DRC, LVS, equivalence, rtl, IR,        pass                            pass
power, routing, bench, gate-level
runs, mutants, coverage
levels                                 failed (tile signed off in      pass
                                       another folder)
=====================================  ==============================  ==============================

``clocks`` fails only because its pending row (``tunja_rtr:clocks``, the
clock-pin slew of route_11) has nothing left under it; the row is removed.
``record`` fails on two figures against ``runs/signoff.csv``: setup
(-72.4 ps against the recorded -52.0 ps, since this top has no ECO) and
``power_mw``, 53.708 against the recorded 25.531. The per-instance table of
this run's power step sums the top's own cells to 25.39 mW, and the eight
tiles at the tile's 3.54 mW make up the rest, so the figure now includes the
tiles, where route_11's, whose tile had been signed off in another folder, did
not. The run was not recorded (no ``--record``), since its top is not the
flow's.

The project's checks on the same databases
-------------------------------------------

- ``make clock-tree``: 0 failed, 1 open. clk insertion 515.4 ps at SS (the
  estimate register file's write clock) and 311.5 ps at FF; setup skew 79.5 ps
  and hold skew 102.3 ps at SS (53.1 and 63.5 ps at FF), the hold skew over its
  100 ps limit (``u_inject.g_lane[1].u_lane.entry_flit[0][14]_reg`` against
  the weight register file's ``rclk``); pclk 198.2 ps, 20.6 ps setup skew.
  ``tunja_rtr_route_11`` read 542.3 ps, 99.0 ps and 127.6 ps.
- ``make flat-timing``: 2 failed, 2 open. Setup -91.2 ps at SS (TNS
  -9.44 ns), the worst ``express_n_rx_flit[119]`` into
  ``u_tile_express_n``'s VC 0 write register, then the allocator (-72.4 ps)
  and ``express_s_rx_flit[122]`` (-66.7 ps); hold met at SS, -5.4 ps at FF
  (TNS -21.7 ps), which the ECO's hold repair would have taken.
- ``make shares``: passes (SLVT 7.9% of 195,283 cells, 95.5% of flops gated,
  tile utilization 58.0%, channels 9.98 to 10.03 um).
- ``make scan-sim-top``: passes, 37 chains traced and shifted in the routed
  netlists, 78,569 bits compared, no mismatch (4,065 s). ``make
  scan-sim-tile`` and ``make xcheck`` pass.
- ``make power``, ``make queue-idle`` and ``make ir`` were not run on this
  build; their figures stay those of ``tunja_rtr_route_11``.

Picture
-------

``runs/tunja_rtr_route_13.png`` is the flow's picture
(``flow/common/picture.tcl``) of the routed top finished without its ECO.

What is left, and what comes next
---------------------------------

- The ECO stage must route its changes to the end. The round now keeps its
  repaired database before the detailed route (068e987, not yet run), so that
  a stopped route can be tried again in a session of its own; the route after
  a DRT-1231 stop should run in a fresh session rather than as a second call.
- The allocator's switch arbiters lead before the ECO and held at -19.4 ps on
  the ECO's own estimate: their logic depth, not their wires, is the limit.
- ``express_n`` inputs cross the mesh north tile and the band (184.4 um for
  bit 119), and a quarter of the south links' inputs leave M7 at the pin; the
  input buffers of the south links stand in one row at the band's edge.
- The clk hold skew (102.3 ps) comes from the register files, which hang on
  tree nets by their setup timing.

Nothing was repaired by hand. The only step outside the committed flow is the
finishing of ``route.odb`` without the ECO, for the sign-off reading above.
