Straight routes for the link ports, and two ECO rounds in the chain
===================================================================

``make signoff FLOW_CORES=8`` at 5bdea79 in the build folder of
``tunja_rtr_route_14`` reused every stage up to the top's detailed route (their
inputs are unchanged) and ran the top's ECO (two rounds), its finishing stage,
the views and the sign-off of both levels. The top's sign-off was stopped at
its start and run again with ``--record`` (below). The run's name is
``tunja_rtr_eco_7``. An earlier ``make signoff`` at 2809d9b in the same folder
was stopped 19 minutes into its first repair, to take in the straight guides.

Link port nets that detour over the tiles
-----------------------------------------

Each link pin stands on M7 at the die edge over a tile, and its first buffer
stands in the band past the tile, so its net must cross the tile on M7, the
only layer over it. On ``tunja_rtr_route_14``'s routed top 314 of the 1,522
port nets over the tiles were more than 10 um longer than the distance between
their pins, 13,884 um of detour in all; ``express_n_rx_flit[119]`` took
190.4 um of wire for 65.9 um, ran west on M6 along the strip between the tile
and the die edge and down the channel, and led the setup misses after the
ECO's first round (``tunja_rtr_eco_6``).

Global routing alone, in scratch OpenROAD sessions without timing, traced the
cause:

- Each of these nets, routed alone on the tree database
  (``set_nets_to_route``), goes straight down its pin's M7 column; so do all
  302 nets of one express link routed together (largest detour 5.5 um). In a
  full global route an M7 column over a tile carries at most seven nets, of
  about nine tracks a gcell.
- In a full global route the first passes report horizontal overflow in gcells
  over the tiles, just under the pins (``capacity:0 usage:1``, at y 220.6 to
  222.3 um over the north tiles), where a net's jog to its buffer's column
  would have to run and no horizontal layer is open. The passes that remove
  that overflow move such nets round the tiles, and nothing moves them back.
- Incremental global routing does not mend a detour: it routes again only a
  net whose pins moved to another gcell, and with the routed wires read as
  blockages even a lone net, or one whose buffer is moved two gcells, goes
  round again (on the tree database the same nets route straight).

So the ECO now gives each such net guides of its own after its incremental
global route (``flow/common/eco_ports.tcl``, 5bdea79): its pin's column on M7,
three gcells wide, down to the row of its cell pin, and that row on every layer
from the column to the pin. ``read_guides`` replaces every net's guides, so the
guides of all other nets are written out and read back unchanged (on the
routed database of ``tunja_rtr_route_14``: 0 of 75,639 other nets changed).
The detailed router then finds the tracks.

The ECO's two rounds
--------------------

Round 1 repaired as ``tunja_rtr_eco_6`` did, move for move, and then
straightened 389 port nets (its buffer resizing had moved some pins and their
incremental routes had detoured as well)::

  eco: before, setup -86.4 ps (tns -5712.2 ps), hold -5.9 ps, 50 slew and 0 capacitance misses
  eco: repaired, setup 3.0 ps (tns 0.0 ps), hold 8.0 ps, 0 slew and 0 capacitance misses
  eco: 288 cells added, 0 removed, 123 resized, 311 Vt swaps, 787 nets rewired
  eco: 846 nets unrouted
  eco: 389 port nets over the tiles detoured by more than 10 um: 46498 um of global route for 28175 um between their pins; straight guides given, guides of 76246 nets written and read back
  [INFO DRT-0199]   Number of violations = 13607.  (then 1694, 969, 110, 77, 0)
  eco: after, setup -17.6 ps (tns -281.2 ps), hold 0.4 ps, 0 slew and 0 capacitance misses
  eco: after, slow max -17.6 ps at grant_out_vc[3]_reg/D

Its detailed route ran in the repair session and ended with 0 violations and
no pin-access stop (91 minutes for the round). On its routed wires 1 of the
1,522 port nets over the tiles is more than 10 um longer than its pins'
distance (10.5 um), against 314 before. Round 2 repaired the first round's
extracted routes by sizing::

  eco: before, setup -17.6 ps (tns -281.2 ps), hold 0.4 ps, 0 slew and 0 capacitance misses
  eco: repaired, setup 3.2 ps (tns 0.0 ps), hold 8.0 ps, 0 slew and 0 capacitance misses
  eco: 28 cells added, 0 removed, 14 resized, 42 Vt swaps, 96 nets rewired
  eco: 110 nets unrouted
  [INFO DRT-0199]   Number of violations = 3065.  (then 344, 106, 10, 0)
  eco: after, setup -13.5 ps (tns -102.5 ps), hold 6.9 ps, 0 slew and 0 capacitance misses
  eco: after, slow max -13.5 ps at grant_out_vc[3]_reg/D

Round 2 also read the first round's straight guides as detours (a row box on
seven layers counted seven times) and gave 168 port nets, whose wires were
already straight, the same guides again; 4c48279 counts each box once (318
nets found on ``tunja_rtr_route_14``'s database, none on either round's). That
fix came after this run and has not been run in a round.

==========================================  ===================  ===================  ===================
figure, flow extraction at SS               route_14, no ECO     ``tunja_rtr_eco_6``  ``tunja_rtr_eco_7``
                                                                 (round 1)            (rounds 1 and 2)
==========================================  ===================  ===================  ===================
setup, worst (TNS)                          -86.4 ps (-5.71 ns)  -30.5 ps (-0.44 ns)  -13.5 ps (-0.10 ns)
worst endpoint                              grant_out_vc[13]     u_tile_express_n/    grant_out_vc[3]
                                                                 rx_flit[119]
hold                                        -5.9 ps              +6.5 ps              +6.9 ps
slew misses                                 50                   26                   0
==========================================  ===================  ===================  ===================

The ECO stage took 2 h 31 min (10:15 to 12:46), the finishing stage and the
views 24 min. The finishing stage's report reads -19.6 ps (TNS -0.15 ns), hold
+21.5 ps, 71,557 cells, 10,049.2 um2 of cells.

Sign-off
--------

The tile's stages are those of ``port_tile_route_13`` (inputs unchanged), and
its sign-off in this checkout passed::

  SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first sign-off run was stopped at its start, so that one run would
also renew the recorded figures. A second run was stopped 28 minutes in, when
its ``electrical`` check had failed only on the pending row of slew, since
every slew item had passed; the row was removed (fc33b6e) and the top signed
off again with ``signoff run signoff/tunja_rtr.toml --record -j 10`` (49
minutes)::

  OPEN  slack        34 of 36 items passed
  fail setup/func/SS: -0.013545 ns (at least 0), u_alloc.grant_out_onehot[6][0]_reg/QN to grant_out_vc[3]_reg/D; 31 of 17474 endpoints miss, by 0.09545 ns in all
  fail output_setup/func/SS: -0.00724 ns (at least 0), u_eject.show[10]_reg/QN to local_out_flit[109]; 1 of 1391 endpoints miss, by 0.00724 ns in all
  OPEN  clocks       14 of 16 items passed
  fail slew/func/TT: 74.396 ps (at most 60), grant_vc[22]_reg/CLK; 1 of 7138 pins over
  fail slew/shift/TT: 74.396 ps (at most 60), grant_vc[22]_reg/CLK; 1 of 7138 pins over
  SIGNOFF OPEN tunja_rtr (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every slew and capacitance item of ``electrical`` passes at SS, TT and FF;
hold passes in both modes at every corner (+6.9 ps); DRC, LVS, equivalence,
``rtl``, IR, power, routing, grid, the bench, the gate-level runs, coverage,
mutants, levels and goals pass. The clock pin over the slew limit is the one
that ``tunja_rtr_route_14`` without its ECO showed, since the ECO left clock
nets as routed; its row was added to the pending list before the run
(e3e2725).

==========================================  ===================  ===================  ===================
sign-off of the top                         ``tunja_rtr_route_11`` ``tunja_rtr_route_14`` ``tunja_rtr_eco_7``
                                            (after its ECO)      (without its ECO)    (two ECO rounds)
==========================================  ===================  ===================  ===================
setup at SS                                 -52.0 ps, 125        -86.4 ps, 198        -13.5 ps, 31
                                            endpoints            endpoints            endpoints
setup TNS at SS                             -2.67 ns             -5.48 ns             -0.095 ns
output setup at SS                          -22.3 ps, 5          -41.0 ps, 24         -7.2 ps, 1
hold, worst corner                          -3.2 ps (FF)         -5.7 ps (FF)         met, +6.9 ps
slew pins over at SS / TT / FF              70 / 38 / 37         49 / 16 / 19         0 / 0 / 0
clock pins over 60 ps at TT                 23                   1                    1
verdict                                     FAIL                 FAIL                 OPEN (slack, clocks)
==========================================  ===================  ===================  ===================

The figures above were renewed in ``runs/signoff.csv`` (e102c70).

The project's checks
--------------------

``scripts/signoff_all.sh`` (run by ``make signoff``) then ran: ``xcheck``
passed (5 s), ``scan-sim-tile`` passed (300 s), ``scan-sim-top`` passed (37
chains, 79,477 bits compared, 3,784 s). ``make flat-timing clock-tree shares``
ran beside the sign-off:

=========================================  ===============================  ===============================
figure                                     ``tunja_rtr_route_14``           ``tunja_rtr_eco_7``
                                           (without its ECO)
=========================================  ===============================  ===============================
flat setup at SS (TNS)                     -101.5 ps (-13.38 ns)            -42.9 ps (-2.07 ns), 231
                                                                            endpoints, 225 across a tile
                                                                            boundary
flat hold at SS / FF                       -1.6 / -5.7 ps                   met (+23.2 / +2.9 ps)
clk insertion at SS / FF                   538.5 / 331.0 ps                 538.4 / 331.0 ps
clk setup skew at SS / FF                  93.1 / 60.7 ps                   92.5 / 60.4 ps
clk hold skew at SS / FF                   155.5 / 99.3 ps                  155.3 / 99.1 ps
=========================================  ===============================  ===============================

The worst flat setup paths are ``scan_in[5]`` and ``scan_in[6]`` into a
tile's scan inputs (-42.9 and -40.6 ps, in the functional constraints), and
then the allocator's switch arbiters into the tiles' request registers
(-30.7 ps, ``u_alloc.g_switch[4].u_arbiter.first_after[0]`` to
``u_tile_express_w/req_port[22]``), which the top's sign-off times against
the tile view's input budget. The link inputs, which led before (-91.2 ps on
``tunja_rtr_route_13``), no longer lead. ``make shares`` passes (SLVT 7.8% of
197,576 cells, gated flops 95.4%, tile utilization 58.0%, channels 9.98 to
10.03 um). The clk hold skew is the write clock of ``u_inject.u_queue_ram_0``
(538.4 ps) against an injection-lane flop, as on ``tunja_rtr_route_14``.

``make power``, ``make queue-idle`` and ``make ir`` followed in
``signoff_all.sh`` on the same databases: standard-cell power at TT reads
10.82 mW idle, 47.47 mW partial and 79.26 mW at full load, so idle is 14.19%
of full load (passes, 15%) and the partial run 62.45% (fails, 40%; the full
load carries 0.549 flits a port a cycle); the queue macros are enabled in 0 of
21,740 idle cycles (passes). ``make ir`` at 1.25 times full load (estimates,
with the register files at their measured access rates) reads 2.286% VDD and
2.557% VSS in the top against 2.375% (VSS fails), the tile's own 0.374% and
0.441% against 0.625%, and 2.660% VDD and 2.999% VSS in all against 3%.

Changes made after this run
---------------------------

- 4c48279: each guide box counts once across its layers when a port net's
  detour is judged (see above).
- 2e67424 and 807fef9, taken out again in 9ffa50a: each round moved a flop
  that stands more than 60 um from its leaf clock buffer to the nearest leaf
  buffer of its branch (on this run's database ``grant_vc[22]_reg``, from
  ``clknet_leaf_44_clk_regs`` at 91.1 um to ``clknet_leaf_42_clk_regs`` at
  7.3 um). A scratch third round on this run's database, with the move after
  the parasitics had been read, stopped at once in ``repair_design`` with
  EST-0104 (also with the timer's own ``connect_pin``). With the incremental
  global route started first and the move made before the parasitics, a
  scratch third round repaired to +3.5 ps on its estimate (4 cells added, 6
  resized, 13 Vt swaps, 37 nets rewired) but reported 0 nets unrouted, while
  its repaired database held 104 signal nets without wires (the chain's second
  round: 110 unrouted). Its detailed route still ended with 0 violations
  (823 in the first pass), and its own extraction read -18.9 ps (TNS
  -0.053 ns) at ``grant_out_vc[3]_reg``, hold +5.9 ps, 0 slew, against
  -13.5 ps (TNS -0.10 ns) after round 2: a third round lowered the TNS and not
  the worst slack. It was not signed off, so its clock-pin slew is not known.
  The cause of the unrouted count is not traced, so the move is out of the
  flow; the clock pin stays open.

Open
----

- Setup: the allocator's paths into ``grant_out_vc`` (-13.5 ps); each round's
  repair reads 17 to 21 ps better on its estimate than on its own routes.
- Output setup ``local_out_flit[109]`` (-7.2 ps).
- The one clock pin over the TT slew limit (the ECO-level move is out again).
- Flat setup across the tile boundary (-42.9 ps), clk hold skew at the
  register files (155.3 ps), and from earlier runs the IR drop at 1.25 times
  full load (an estimate) and the partial-load power ratio.
