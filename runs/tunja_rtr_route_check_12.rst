Early credit pulses in the tile, and the top to its global routes on the repaired allocator and load balancer
===========================================================================================================

The tile was rebuilt from its floorplan at 678b0f3 (``make tile-early
tile-abstract FLOW_CORES=7``, 27 minutes) and the top from synthesis to its
global routes on the same commit (``make top-cts FLOW_CORES=13``, then the
route stage's ``do-5_1_grt`` alone, 44 minutes in all). The global routes were
timed with ``estimate_parasitics -global_routing`` at SS in the functional
mode. Detailed routing was not started, since the routes do not yet come near
to meeting timing. Changes against ``tunja_rtr_route_16``:

* cb90b81: every reply addresses the estimate macro from the ejection
  register, and a reply held by a read-back skips a register stage, so it
  writes the macros at the edge of Update latency.
* d6b43c6: a link head takes the output VC of its own number when that VC is
  open.
* 678b0f3: the tile's six credit pulse registers take the clock from the
  head buffer of the ungated branch, ahead of its delay buffers and tree. The
  tile's views give the mean clock arrival of its registers, which the top's
  trunk now balances against, in place of the mean of the shortest and
  longest tree paths.

The injection lanes' repair (merged in 4e25ae6) came after the top's
synthesis and is not in this build.

The tile (port_tile_route_16)
-----------------------------

========================================  ==============================  ==============================
figure                                    ``port_tile_route_15``          ``port_tile_route_16``
========================================  ==============================  ==============================
placement, setup / hold at SS             -1.4 ps / +13.4 ps              -1.4 ps / +13.3 ps
clock tree, setup / hold at SS            +20.9 ps / +22.9 ps             +10.6 ps / +22.9 ps
finishing stage, setup / hold at SS       +13.7 ps / +17.6 ps             +4.2 ps / +16.6 ps
cells, cell area                          15,266, 3,304.4 um2             15,329, 3,312.4 um2
detailed route                            0 violations                    0 violations, 143,176 um
``credit_pulse`` arc at 1.44 fF, SS       244.3 ps                        134.5 ps
tree path at SS, shortest / longest       126.9 ps / 196.5 ps             29.7 ps / 193.8 ps
mean register clock arrival at SS         (not written)                   189.2 ps
========================================  ==============================  ==============================

A first build kept the output hold budget of the credit pins at 0 against
the mean arrival. Hold repair then put a buffer on each early register's
output, the arc came out at 278.4 ps, and the finishing stage read -237.1 ps
of hold. The credit pins' budget is now 200 ps (``set_output_delay -min``),
since the pulse leaves about 160 ps ahead of the mean arrival at SS, and hold
on the top's side of the path is the top's to meet. The tile has not been
through sign-off since this change.

The top (tunja_rtr_route_check_12)
----------------------------------

========================================  ==============================  ==============================
figure                                    ``tunja_rtr_route_16``          ``tunja_rtr_route_check_12``
========================================  ==============================  ==============================
placement, setup (TNS) at SS              -5.5 ps (-0.12 ns)              -8.1 ps (-0.08 ns)
cells after placement                     73,593                          74,378
clock tree, setup (TNS) at SS             clk group -19.7 ps              -44.7 ps (-1.00 ns)
trunk, top flops / tile registers         (balanced to tree extremes)     475.1 ps / 479.7 ps
global route overflow, wire               0, 1,655,803 um                 0, 1,654,870 um
global routes, setup (TNS) at SS          -91.2 ps (-24.63 ns)            -65.0 ps (-8.05 ns)
========================================  ==============================  ==============================

The worst groups of endpoints on the global routes::

  u_tile_express_s/rx_flit[*]                        1    -65.0
  u_alloc.stage_grant[*][*]                         81    -64.4
  u_alloc.g_switch[*].u_arbiter.last_grant[*]       63    -58.8
  u_alloc.g_switch[*].u_arbiter.first_after[*]       9    -52.3
  u_alloc.g_switch[*].u_arbiter.first_at[*]          9    -48.2
  u_tile_mesh_e/cfg_coord_y[*]                       1    -43.5
  local_out_flit[*]                                 42    -41.8

The credit pulses no longer lead: the worst path through a ``credit_pulse``
pin has +74.2 ps, where 257 endpoints started at ``u_tile_express_w``'s
pulses on ``tunja_rtr_route_16``. The injection lanes' entries, 201 endpoints
at -70.8 ps there, are no longer among the misses. The allocator's worst path
now starts at the grant registers, ``u_alloc.grant_out_onehot[5][5]`` into
``u_alloc.stage_grant[6][1]`` (-64.4 ps), through the state update of the
output VCs, a 21-load buffer and both arbiters. The capture register's early
arrival (439.7 ps, with the 5% derate) stands 60.8 ps ahead of the launch
register's late arrival (500.5 ps), before the reconvergence credit, which
was not read on this path; skew and derate are not split. The worst path of all is a die input,
``express_s_rx_flit[119]``, whose pin drives 42.4 fF of wire to its input
buffer at the band (257 ps of slew). The trunk's new balance clocks the tile
pins 48 ps earlier than before, which such inputs and the configuration
outputs into the tiles pay for, while the tiles' outputs into the band keep at
least -13.7 ps.

Trial: output state after the grant
-----------------------------------

A scratch build of the same commit with the allocator's credit counts and
free flags loaded with the grant of their own edge (branch ``alloc-timing``,
not merged) was stopped after placement: -167.9 ps (TNS -64.34 ns). The late
credit pulse then passes both arbiters and the take into the count registers
(``u_tile_express_e/credit_pulse[1]`` into
``u_alloc.g_output[5].u_output.count[1][4]``), which costs more than the
shorter paths from the grant registers gain.

Not run
-------

Detailed routing, the ECO, the finishing stage and sign-off of either level
were not run on this build.
