Top, M7 opened over the tiles in the route stage
================================================

The fix proposed in ``tunja_rtr_route_check_5`` is now part of the route stage
(``flow/tunja_rtr/route_rules.tcl`` and ``route_rules_end.tcl``, e2e061e). Before
global routing, M8 joins the routing range under a blockage over the whole die
and M7 gets a layer adjustment of 0. After global routing, and before the
database is written for detailed routing, the blockage is removed and the range
goes back to M2 to M7. The ECO stage's incremental global route uses the same
set-up.

The route stage of e2e061e was run on the tree database of
``tunja_rtr_route_8`` (the same netlist and clock tree), and its global-route
report is compared here with that of ``tunja_rtr_route_8``. Both reports time
the flow constraints at SS with global-route parasitics. The detailed route of
this trial was stopped in its second iteration to free the machine for the
next build, so no figure here comes from detailed routing.

The router's resource table shows M7 at its full capacity::

  M7         Vertical      1869406        1869406          0.00%
  M8         Horizontal          0             0          0.00%

=====================================  =====================  ==========================
figure                                 ``tunja_rtr_route_8``  ``tunja_rtr_route_check_10``
=====================================  =====================  ==========================
M7 capacity after adjustment           927,491                1,869,406
M7 usage                               52,249 (5.6%)          209,392 (11.2%)
overflow                               0                      0
global-route wire length               1,625,231 um           1,575,234 um
slew misses (flow report)              166                    18
worst setup slack                      -166.9 ps              -106.7 ps
setup TNS                              -509.7 ns              -24.0 ns
global-route runtime                   not compared           5 min 43 s
=====================================  =====================  ==========================

The worst path after the change is the allocator's cycle again
(``grant_out_vc[11]_reg`` to ``u_alloc.g_switch[7].u_arbiter.last_grant[6]_reg``),
which the ECO stage repairs after routing. The clear-down before detailed
routing was seen in the log (``flow: routing range back to M2 to M7, M8
blockage removed``), and the detailed router read the guides and ran its first
iteration without an error about them. Whether any wire reaches M8 is decided
by the first complete route of the new chain.
