Tile, routed with the changed RTL and its own clock tree
========================================================

The tile was built to its views with ``make tile-abstract`` (tile-early with
8 threads, the rest with 6) on the RTL of e014914: the six input-register gates,
the new route compute, and the tile's clock tree by script (``cts.tcl`` and
``cts_balance.tcl``). ``signoff run signoff/port_tile.toml -j 4`` then gave::

  SIGNOFF FAIL port_tile (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, slack, record

================================  ======================  ======================
figure                            ``port_tile_route_3``   ``port_tile_route_6``
================================  ======================  ======================
setup at SS, func                 -21.0 ps (7)            -13.7 ps (10 of 12,357)
worst setup endpoint              ``u_rx_gate`` ENA       ``switch_flit[29]_reg/D`` from ``grant_vc[2]``
output setup at SS                -15.6 ps (101)          met (150 ps share)
clock tree path at SS             219 to 275 ps           107 to 136 ps
die area                          6,089 um2               6,115.7 um2 (goal 6,200)
synthesized cells                 not recorded            13,320 (limit 26,400)
================================  ======================  ======================

An intermediate run of the same tile changes on the frozen RTL
(``port_tile_route_5``, not kept here) reached +2.1 ps of setup, +12.5 ps of
output setup and 59.3 ps of clock slew at TT against 60 ps.

What failed:

* slack: the grant pins into the switch register, -13.7 ps on 10 endpoints.
* structure: the six ``[[allow]]`` entries for bit 3 of the escape port
  matched nothing, since the escape VC now takes express ports; they are removed.
* bench, coverage, mutants and gatesim: the top's permutation run, which this
  configuration runs too, misses by 2 flits in 2,000 at ``mesh_e``.
* record: the figures of the changed tile are not recorded yet.

The flow's own report of the routed tile read +4.7 ps of setup and -6.7 ps of
hold at SS on its own extraction; sign-off's hold items passed.
