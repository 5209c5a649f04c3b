Top, placement of the changed RTL
=================================

The top was placed with ``make top-place FLOW_CORES=6`` on the RTL and flow of
e014914 (allocator, routing, load-balancer and scan-output changes) and the placed
views of the changed tile. The tile's layout view that this placement read
blocked M1 to M6 from the core's west edge; the committed view blocks from the
die's edge, 1.08 um further west inside the tile, which the top's placement does
not see. The stage report, with placement wires at SS::

  flow: result crossbar_wns_ps 173.5
  flow: result tile_to_tile_wns_ps 173.5
  flow: result cells 65709 area_um2 9387.5 slvt_pct 3.0 flops 7098 gated_pct 82.6
  flow: result wns_ps -5.4 tns_ps -58.4 hold_ps 30.9

================================  ======================  ======================
at SS, wires from placement       ``tunja_rtr_place_9``   ``tunja_rtr_place_10``
================================  ======================  ======================
RTL                               frozen                  changed
worst setup slack                 -133.3 ps               -5.4 ps
total negative slack              -32.1 ns                -0.058 ns
worst hold slack                  +31.0 ps                +30.9 ps
crossbar into the tiles           +166.4 ps               +173.5 ps
cells                             67,739                  65,709
SLVT share                        7.6%                    3.0%
flops behind the top's gates      81.2%                   82.6%
================================  ======================  ======================

The worst endpoints are the output arbiters' pointer registers::

  u_alloc.g_switch[3].u_arbiter.first_after[0]_reg/D   940.39  945.78   -5.39 (VIOLATED)
  u_alloc.g_switch[7].u_arbiter.first_at[0]_reg/D      941.03  946.09   -5.06 (VIOLATED)

The allocator's cycle, which stood at -167.8 ps in ``tunja_rtr_place_8``, is
now within 6 ps of the period: the root-gate source enable is registered from the
tiles' requests, the grant registers hold the arbiters' raw grants, and credit
and ownership state is updated from them one cycle later (*Tunja-RTR
specification*, Allocator). The goal of +50 ps at placement is not met.

An earlier placement of the same allocator without the tile and scan-output
changes had its worst path from ``test_mode`` to ``scan_out[0]`` (-120.8 ps),
through the new gate on the tiles' scan outputs. That path exists only in the
flow's own constraints, which leave the test controls free; the flow SDC now
cuts it, because every sign-off mode holds ``test_mode`` constant.
