Tile, wide and low outline
==========================

The tile was built again from synthesis with a height of 0.6 times its width
and the 12% growth that ``port_tile_route_2`` showed, so that it ends at the
58% target and the top's 2:1 outline leaves a 98.7 um band
(``tunja_rtr_place_6``)::

  Tile outline: synthesized 2528.4 um2, scan 433.2 um2, finished 3317.0 um2
  Tile outline: core 97.632 x 58.860 um (218 rows), die 99.792 x 61.020 um

==================================== ================= =================
figure at SS                         port_tile_route_2 port_tile_route_3
==================================== ================= =================
outline (die)                        85.0 x 67.5 um    99.8 x 61.0 um
placed WNS (flow)                    -1.4 ps           -6.2 ps
after the tree, WNS (flow)           -2.7 ps           -21.7 ps
routed cells                         15,718            15,621
routed cell area                     3,335.6 um2       3,325.3 um2
utilization, routed                  62.3%             57.9%
SLVT                                 7.2%              10.0%
signoff setup, func, SS              -9.8 ps (4)       -21.0 ps (7)
signoff output setup, func, SS       -4.0 ps (31)      -15.6 ps (101)
signoff hold, both modes             met               met
insertion delay, SS                  220 to 305 ps     219 to 305 ps
==================================== ================= =================

Every other check of the ``signoff`` run passed: placement, routing, DRC, LVS
by tracing, grid, IR, power, equivalence, the bench and the gate-level runs
(24 of 24), mutants and coverage. The ``record`` check failed because the run
was not recorded and the outline has changed.

The worst setup path is now ``rx_valid`` to the receive gate's enable
(``u_input.u_rx_gate.u_icg/ENA``): the gate is clocked near the root, so its
enable loses the tree's latency. The output misses are ``switch_flit`` bits,
whose pins now stand further along a 99.8 um edge.

ECO
---

The ECO stage repaired the routed tile by sizing and Vt swaps, with a 3 ps
margin, and routed the changed nets again::

  eco: slack before, setup -21.0 ps (tns -429.0 ps), hold 5.0 ps
  eco: slack repaired, setup -21.0 ps (tns -327.2 ps), hold 8.1 ps
  eco: 34 cells added, 107 resized or moved
  eco: no access to g_vc\[0\].u_buffer.flit_entry\[1\]\[1\]_reg/SE, unrouting net3126

  eco: slack after, setup -21.0 ps (tns -262.7 ps), hold 7.9 ps
  eco: detailed route left 259 violations
  eco: done in 3465 s

Sizing could not speed up the receive gate's enable path, so the worst setup
slack did not move, and only the total fell. The router's first attempt stopped
on a pin without an access point, which the stage unrouted and routed again.
The second attempt held at 259 violations through all 64 iterations: 217 metal
spacing, 30 shorts and 12 end-of-line rules, mostly between the M1 and M2 rails
and the clock nets of the moved and resized cells. The tile is therefore
finished from its routed database, and the ECO stage stays out of the chain
(``make tile-eco`` runs it alone). Legalizing only new cells, away from the
clock nets' non-default rules, is the next thing to try in it.

A build of the tile from a clean checkout of the same commit gave the same
placed and clock-tree figures (13,834 and 15,548 cells, -6.2 and -21.7 ps) and
was stopped in routing.
