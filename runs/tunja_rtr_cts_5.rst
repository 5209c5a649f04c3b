Top, clock tree with the register-file gates beside their memories
===================================================================

The top was rebuilt from synthesis with ``make top-final FLOW_CORES=8`` from
commit d927c53 on the routed tile's views (``port_tile_route_3``). Its
placement repeated ``tunja_rtr_place_8`` to the picosecond (-167.8 ps, TNS
-48,614.3 ps, hold +31.3 ps, 62,480 cells), so the placed top rebuilds from
the committed files.

The tree is the first with ``cts_memories_join.tcl`` in a flow run: each of the
ten register-file gates is moved three cell widths west of its memory's clock
pin, sized to ICGx3 and hung on the nearest leaf net that clocks flops::

  flow: gate u_inject.u_queue_ram_0.g_macro\[0\].u_read_gate.u_icg on clknet_leaf_33_clk_regs, 37.8 um from its driver
  flow: joined 10 register-file clock pins and 10 of their gates
  flow: result cells 67262 area_um2 9017.7 slvt_pct 10.0 flops 7159 gated_pct 81.2
  flow: result wns_ps -172.2 tns_ps -46846.9 hold_ps 16.9

Figures before and after
------------------------

================================  ==================  ==================
at SS, wires from placement       ``tunja_rtr_cts_4``  ``tunja_rtr_cts_5``
================================  ==================  ==================
worst setup slack                 -165.1 ps           -172.2 ps
total negative slack              -135.9 ns           -46.8 ns
worst hold slack                  -8.1 ps             +16.9 ps
register-file clock pin latency   789 ps              776 ps (rise)
slew at the register-file pin     380 ps              132 ps
================================  ==================  ==================

The gate's output slew and the hold misses that it caused are gone. The
worst setup paths are still the allocator's cycle (a tile's credit or request
pin through about twenty levels to the grant, route and root-enable
registers), which placement and repair can't shorten.

Clock latency
-------------

The clock path to a register file, read with ``report_checks
-format full_clock_expanded`` on the tree's database::

   78.4   78.4 ^ clk (in)                       slew 198 ps, 24.7 fF on the port
  ...           delaybuf_129_clk .. delaybuf_140_clk, twelve BUFx12, 334 ps
  437.8        ^ clkbuf_regs_0_clk/Y
  661.0        ^ clkbuf_leaf_98_clk_regs/Y       five levels of the registers' tree
  ...
  1592.7       ^ clkbuf_leaf_33_clk_regs/Y       (next edge)
  1682.1       ^ u_read_gate.u_icg/GCLK (ICGx3)  89.4 ps, slew 132 ps

The tree builder balances the top's registers to the tiles' internal latency
that the tile's Liberty carries, and does it with a chain of twelve buffers at
the root of the registers' branch. The tiles' pins are clocked at 283 to 343
ps, so the tiles' registers stand at about 502 to 648 ps with the tile's 219
to 305 ps inside; the top's registers reach 674 ps and the register files 776
ps. The clock port itself takes 78 to 106 ps, since the BUFx2 that the
constraints put on every input drives 24.7 fF of wire to the tree's first two
buffers.

Open after this run
-------------------

- Insertion delay: 674 ps at the top's registers and 776 ps at the register
  files, against 595 ps. A strong buffer at the clock pin and a shorter chain
  (the tree is balanced to the tile's latest register, not its median) are the
  next steps; neither was run.
- Skew across the hierarchy: the tiles' pins alone spread 60 ps and the
  tile's own tree 86 ps, so the flat skew can't be under 100 ps with this
  tree. It is measured on the routed top by ``make clock-tree``.
- Setup: the allocator's cycle, about -170 ps, needs the RTL to split it.
