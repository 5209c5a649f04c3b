Top, clock tree on the 2:1 floorplan
====================================

The placed top of ``tunja_rtr_place_7`` got its tree on the views of the
routed tile of ``port_tile_route_3``. The register files' clock pins and their
ten gates were detached while the builder ran, and each gate was then hung on
the nearest leaf net that clocks flops::

  flow: detached 10 register-file clock pins and 10 of their gates
  flow: gate u_lb.u_weight_ram.g_macro\[0\].u_read_gate.u_icg on clknet_leaf_10_clk_regs, 12.3 um from its driver
  Clock clk
   585.29 source latency grant_vc[17]_reg/CLK ^
  -204.78 target latency u_tile_mesh_s/clk ^
  flow: result cells 66559 area_um2 8923.3 slvt_pct 8.9 flops 7159 gated_pct 0.0
  flow: result wns_ps -169.6 tns_ps -45397.0 hold_ps 15.0

With the spine as the clock pin's driver, the tiles' pins are clocked at 205 to
251 ps (257 to 262 ps before) and the top's registers at up to 585 ps (659 ps
in ``tunja_rtr_cts_1``). The register-file gates no longer limit setup.

Setup after the tree fell from -5.2 ps to -330 ps, and capped repair left
-169.6 ps on 808 endpoints, all in the allocator's cycle: a tile's request or
credit register, the tile pin, the allocator's credit and arbitration logic, and
the top's grant, credit and root-enable registers::

  250.80 ^ u_tile_mesh_e/clk (port_tile)
  655.28 v u_tile_mesh_e/credit_pulse[2] (port_tile)
  ...
  1631.79 v u_alloc.g_root_enable[4].source_enable_reg/D (SDFHx1_ASAP7_75t_L)
  -169.59   slack (VIOLATED)

Cause
-----

At placement, the same path arrived at the tile pin at -998 ps and had +806 ps
of slack, so neither the placer nor repair ever worked on it. The view of the
placed tile, which the top is placed with, holds a clock tree path of 1,099 ps
(rise), estimated on the tile's unbuffered clock net, and the ideal-clock top
timed every tile output that much early. The routed tile's view holds 219 to
275 ps.

Fix
---

The placed tile's views carry a zero clock tree path, so that at placement the
tile's registers are clocked at its pin, as the top's ideal clocks are
(``tunja_rtr_place_8``). The tree and OCV then take only what the routed views
add, which the repair after the tree must cover.
