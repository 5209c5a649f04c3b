Both levels from an empty build folder after the RTL repairs: tile signed off but for one output and its die, top routed
=====================================================================================================================

Both levels were built from an empty build folder at c918c75, the first build
with the four RTL repairs (a head behind a granted tail, ``local_in_ready`` at
reset entry, probes of a blocked class, the read-back hold), the register
files timed at 1.5 times their typical arcs, and the tree stage's move of far
flops (330ce71). The tile ran ``make tile-early`` and ``make tile-abstract``
at ``FLOW_CORES=7`` beside the top's synthesis and placement
(``FLOW_CORES=7``), then the top ran ``make top-final views FLOW_CORES=13``
beside the tile's sign-off (``signoff run signoff/port_tile.toml -j 2``). The
session ended in the top's ECO stage, so the top has no finishing stage,
views or sign-off in this run. The commits after c918c75 change the bench,
documents and pending rows only, so the stages' keys are those of the head.

The tile (port_tile_route_14)
-----------------------------

The second-flit report gives each VC four more outputs (``req_second_head``,
``req_second_probe``, ``req_second_port``, ``req_second_escape_port``), 60 pins
and their registers. Synthesis read 2,656.3 um2 against 2,549.4 um2, and the
outline, which keeps 58% utilization, grew to 102.006 x 62.100 um::

  Tile outline: synthesized 2656.3 um2, scan 440.7 um2, finished 3468.6 um2
  Tile outline: core 99.846 x 59.940 um (222 rows), die 102.006 x 62.100 um

========================================  ==============================  ==============================
figure                                    ``port_tile_route_13``          ``port_tile_route_14``
========================================  ==============================  ==============================
placement, setup / hold at SS                                             +0.9 ps / +14.1 ps, 15,015 cells
clock tree, setup / hold at SS                                            +5.1 ps / +15.8 ps
finishing stage, setup / hold at SS       +15.4 ps / +21.6 ps             -8.3 ps / +20.4 ps
cells, cell area                          15,703, 3,325.2 um2             16,829, 3,444.8 um2
die area                                  6,115.7 um2                     6,334.6 um2 (limit 6,200)
detailed route                            0 violations                    0 violations, 19 min at 7 threads
tile-early to tile-abstract               (not recorded)                  38 min
========================================  ==============================  ==============================

Its sign-off in this build folder (``signoff run signoff/port_tile.toml -j 2``,
98 minutes)::

  FAIL  slack        29 of 30 items passed
        fail output_setup/func/SS: -0.00895 ns (at least 0), switch_flit[44]_reg/QN to switch_flit[44]; 1 of 449 endpoints miss
  FAIL  goals        0 of 1 items passed
        fail die_area_um2: 6334.6 (at most 6200)
  FAIL  record       12 of 19 items passed
  SIGNOFF FAIL port_tile (not signed off): 25 passed; failed: slack, goals, record

Every other check passes, DRC, LVS, equivalence, ``rtl``, gate-level runs,
mutants, coverage, IR and power among them. The record fails because the RTL
change moved the recorded figures (cell area 3,444.8 against 3,333.3 um2,
synthesized cells 14,376 against 13,320, power 3.357 against 3.56 mW). The
bench and gate-level runs were those of the bench before its four new runs,
since the sign-off started before they were merged. The tile has no repair
after routing, so the output miss stands as routed. Both misses stand in
``signoff/pending``.

The top (tunja_rtr_route_15)
----------------------------

The top's outline follows the tile's: 466.074 x 233.280 um, 108,726 um2
against the 107,300 um2 limit (105,328 um2 on ``tunja_rtr_route_10``).

========================================  ==============================  ==============================
figure                                    ``tunja_rtr_route_14``          ``tunja_rtr_route_15``
========================================  ==============================  ==============================
placement, setup / hold at SS             -11.2 ps (TNS -0.13 ns)         -59.7 ps (TNS -3.39 ns) /
(stage report)                                                            +28.2 ps; 73,372 cells
clock tree, setup / hold at SS            -15.0 ps (TNS -0.11 ns)         -32.0 ps (TNS -1.59 ns) /
(stage report)                                                            +23.9 ps; 77,478 cells
far flops moved to a nearer leaf          (none; the move did not exist)  0
global route                              0 overflow, 1,536,283 um        0 overflow, 1,635,056 um
detailed route                            0 violations                    0 violations, 61 min at 13
                                                                          threads
ECO round 1, extracted, before repair     -86.4 ps (TNS -5.71 ns), hold   -168.2 ps (TNS -13.27 ns), hold
                                          -5.9 ps, 50 slew misses         -15.2 ps, 12 slew misses
========================================  ==============================  ==============================

At placement the worst path runs from a tile's ``credit_pulse[4]`` through
the owned-VC credit check and the input stage's arbiter into
``u_alloc.g_switch[2].u_arbiter.last_grant[4]_reg`` (-59.7 ps, 21 cells and
buffers). Before the ECO's repair the worst endpoint is
``u_alloc.grant_out_onehot[0][1]_reg/D``, the output-VC choice, which reads
the head fields that now come through the new first-or-second select. The
allocator lost about 80 ps against ``tunja_rtr_route_14`` at every stage, and
the worst path of each stage is the allocator's, not a register file's, at 1.5 times. Cells grew
from 69,254 to 77,478 after the tree. Where the 8,000 cells went (repair
buffers on the allocator, the probe generator's four slots, the read-back's
holding register) was not traced.

The ECO's first round read, on its own estimate::

  eco: before, setup -168.2 ps (tns -13272.1 ps), hold -15.2 ps, 12 slew and 0 capacitance misses
  eco: after sizing, setup -34.2 ps (tns -1066.8 ps), hold -15.2 ps, 0 slew and 0 capacitance misses
  eco: after buffering, setup -47.7 ps (tns -163.5 ps), hold -15.2 ps, 0 slew and 0 capacitance misses

Buffering took the total down and the worst endpoint up, as the estimate saw
it. The round was repairing hold when the session ended, so its figures after
repair and after its route were not reached.

A trace of the five worst paths on the routed database (SS, extracted) found
them all starting at ``u_alloc.grant_probe[1]_reg``: the ejection output's
taken VC (633 to 808 ps), the output stage's pick of ``lowest_vc_onehot[0]``
(808 to 1,082 ps), its broadcast to the nine input stages over a BUFx10 and a
BUFx6f (1,082 to 1,297 ps, 165.5 ps in the second buffer and its wire, 69
loads where the RTL needs 54), and the input stage's select of
``target_vc_onehot`` (seven cells, 296 ps). That path family led on
``tunja_rtr_route_14`` as well (-86.4 ps into ``grant_out_vc``). The allocator
synthesized alone at both commits has the same gate depth on it (44 levels
from ``grant_probe`` to ``grant_out_onehot``, 32 from ``credit_pulse`` to a
switch arbiter); the change added depth only on arcs from the new select's
registers (``last_tail`` to ``grant_out_onehot``, 19 to 31 levels), which do
not lead. On the routed top the grant net that feeds both the select and the
tiles' ``grant_valid`` pins now has 39 to 83 loads for each input, and those
pins miss by up to 68.8 ps (``u_tile_express_w``). The loss is put down to
that fanout, the broadcast's extra loads and the larger outline together; the
old netlist was not at hand to split it. Two candidates stand for the next
build, neither tried in a layout: the head's output VC taken from the
output's pick without the class check's select (one mux level off each of
those paths, with an assertion that an output with no open class VC picks VC
0), and a copy of the grant for the input stage, so that the tile pins keep
their old load.

What was not run
----------------

The top's ECO, finishing stage, views, sign-off and the project's own checks
(flat timing, clock tree, scan, power, IR, shares) were not run on this
build, and the tile's ECO stage is not in the chain. The picture
(``runs/tunja_rtr_route_15.png``) shows the routed top before its ECO.

After the run, a8f967f builds the tile's report from its own register and
reads only the third entry from the buffer, which brings the synthesized tile
to 2,545.1 um2 and its outline back to 100.224 x 61.020 um (6,115.7 um2) at
``make tile-floorplan``; it has not been built further.
