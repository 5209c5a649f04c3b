The top routed on the repaired RTL, and the tile signed off with its early credit registers
=========================================================================================

The top was built from synthesis at 946bfc4, which holds every RTL repair: the
read-back (cb90b81), the own-number output VC of link heads (d6b43c6), the
injection lanes (2321fa0) and the oldest-grant VC pick (d46c784). The commands
were ``make top-cts FLOW_CORES=11``, the route stage's ``do-5_1_grt`` alone,
then its ``do-5_2_route``, ``do-5_3_fillcell`` and copy steps at 10 cores
(59 minutes of detailed routing, 32.6 GB at its peak), and ``make top-eco
FLOW_CORES=11``. The tile's stages are those of ``port_tile_route_16``
(678b0f3), whose inputs are unchanged. Timing below is at SS in the functional
mode: on the global routes with ``estimate_parasitics -global_routing``, and on
the detailed routes with the ECO's own extraction (``eco_spef/slow.spef``).

The tile's sign-off
-------------------

CI's early check of the tile on c7f295a failed its ``sdc`` item: the
configuration still bounded the credit pins' output hold budget at 0 ps,
where the SDC of 678b0f3 gives 200 ps, since their six registers are clocked
at the head of the ungated branch. With that bound at 200 ps (9b13e5c), the
first full sign-off run failed two checks on the same registers:

* ``clocks``: port skew, ``credit_pulse[0]_reg/CLK`` at 68.8 ps against a
  mean of 210.4 ps at SS (141.7 ps apart, 50 ps allowed), 83.3 ps at FF.
* ``slack``: output hold in the shift mode, -38.5 ps at ``credit_pulse[4]``,
  whose shift SDC still gave a 0 ps budget.

9b13e5c and 52f910a state the 200 ps budget in the configuration and the
shift SDC, and list the six registers under ``timing.offset`` as clocked apart
from the mean, with that reason. The run at 52f910a (``signoff run
signoff/port_tile.toml -j 4``) then passed 27 checks and failed only
``record``, since the tile's power had moved from the recorded 3.2715 mW to
3.36 mW. A run with ``--record`` at d658585 (``signoff run
signoff/port_tile.toml -j 4 --record``, about 1 h 55 min) renewed the recorded
figures and passed::

  SIGNOFF PASS port_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +6.6 ps, hold +2.8 ps, 3.36 mW, 3,312.4 um2 of cells,
143,176 um of wire; its bench (the router's) passed 15 of 15 with a full load
of 0.550 and 4,337 cycles.

The top
-------

==========================================  ==============================  ==============================
figure                                      ``tunja_rtr_route_check_12``    ``tunja_rtr_route_17``
==========================================  ==============================  ==============================
RTL                                         678b0f3                         946bfc4
placement, setup (TNS) at SS                -8.1 ps (-0.08 ns)              -11.9 ps (-0.25 ns)
cells after placement                       74,378                          75,968
clock tree, setup at SS, clk group          -44.7 ps                        -33.7 ps
cells after the clock tree                  (not recorded)                  79,924
trunk, top flops / tile registers           475.1 ps / 479.7 ps             472.5 ps / 479.7 ps
global route overflow, wire                 0, 1,654,870 um                 0, 1,680,471 um
global routes, setup (TNS) at SS            -65.0 ps (-8.05 ns)             -72.5 ps (-29.62 ns)
detailed route                              not run                         0 violations, 1,522,942 um
detailed routes, setup (TNS) at SS          not run                         -122.3 ps (-48.61 ns)
detailed routes, hold at SS / FF            not run                         -8.0 ps / -18.5 ps
slew misses on the detailed routes          not run                         45
==========================================  ==============================  ==============================

The tree stage's TNS in the flow's own report (-35.60 ns) is mostly the flow
SDC's path from ``scan_en`` into the clk flops' scan enables, which no
sign-off mode times; its functional worst path is the -29.8 ps of
``u_alloc.stage_grant`` into ``route_port``.

The worst groups of endpoints on the detailed routes::

  u_alloc.grant_out_onehot[*][*]                    52   -122.3
  grant_out_vc[*]                                   27   -117.5
  u_alloc.stage_grant[*][*]                         81    -99.5
  u_alloc.g_switch[*].u_arbiter.last_grant[*]       63    -99.5
  u_alloc.g_switch[*].u_arbiter.first_at[*]          9    -96.7
  u_alloc.g_input[*].u_input.route_vc[*][*]         78    -87.8
  u_alloc.g_switch[*].u_arbiter.first_after[*]       9    -87.1
  u_tile_express_s/tx_credit[*]                      4    -81.1
  grant_escape[*]                                    5    -79.6
  u_inject.g_lane[*].u_lane.entry_flit[*][*]       594    -72.6

1,153 endpoints miss in all, in 56 groups. The allocator leads: its
worst path runs from ``u_alloc.grant_out_onehot[0][4]`` through the output
VCs' state update, the VC pick and both arbiters back into
``u_alloc.grant_out_onehot[4][3]``, 25 cells and 1,004.5 ps of data path at
SS. Its launch register is clocked at 508.6 ps and its capture register at
481.8 ps (late arrivals), and the 5% derate on the tree below their common
point takes another 24 ps, so 51 ps of the miss comes from the band's tree
(capture at 422.8 ps early, with 34.7 ps of reconvergence credit). The nets of the
violating paths carry 1.24 times their estimated wire capacitance, and one
23-load buffer on the worst path reaches its far load at 207.6 ps of slew. The
injection lanes' entry registers are new among the misses: the grant of an
output arbiter shifts a lane's entries, 594 endpoints at up to -72.6 ps, and
these registers are clocked about 35 ps earlier (gated leaves, 471 ps mean)
than the arbiters that start the path.

The ECO
-------

``make top-eco FLOW_CORES=11`` started at 01:44 on the routed database. Its
first round, on its own extraction:

===========================================  ===========================================
step                                         setup at SS (TNS), functional constraints
===========================================  ===========================================
before                                       -122.3 ps (-48.61 ns), hold -18.5 ps at FF
slew and capacitance repair                  -122.3 ps (-48.01 ns), 0 slew misses
sizing (3,480 moves, about 95 minutes)       -52.4 ps (-1.14 ns)
buffering                                    -37.4 ps (-0.099 ns), at ``u_tile_mesh_e/scan_in[2]``
hold repair, both constraint sets            -37.4 ps (-0.099 ns), hold +8.0 ps
===========================================  ===========================================

The round added 526 cells, resized 859 and swapped the Vt of 2,194, and
unrouted 3,229 nets, besides 385 port nets over the tiles that get straight
guides. These figures rest on the round's estimate of the changed nets, at
1.24 times the platform's wire, which fell short of the routes in earlier
rounds (``tunja_rtr_route_11``: +3.2 ps on the estimate, -51.3 ps on the
routes). The route of the changes stopped
after its first pass at 4,430 violations on a pin without access
(``u_inject.g_lane[0].u_lane.u_draw.product_sum[13]_reg/D``), and the flow
started it again in a new session that unroutes that net first.

Not run
-------

The ECO's route and its second round, the finishing stage, the views, the
top's sign-off and the project's own checks on the routed top (flat timing,
clock tree, shares, power, IR, scan) were not run to an end on this build.
