Top, placement with the rows beside the tiles cut and long nets buffered
========================================================================

The top was placed from synthesis with ``make top-place FLOW_CORES=6`` on the
RTL of commit 1fde380 (the frozen RTL) and two changes to the flow:

* Every row beside the tile rows is cut (``macros.tcl``), so port buffers can
  only stand in the band. In ``tunja_rtr_route_4`` they stood in the channels
  between the tiles.
* After the stock repair, ``place_wires.tcl`` buffers every net at a maximum
  length of 100 um, and repair keeps 20% of margin on slew and capacitance
  (``SLEW_MARGIN`` and ``CAP_MARGIN``).

The long-net pass found 3,817 nets over 100 um::

  [INFO RSZ-0034] Found 41 slew violations.
  [INFO RSZ-0037] Found 3817 long wires.
  [INFO RSZ-0038] Inserted 4710 buffers in 3827 nets.
  [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

Timing repair then started at -354.3 ps and ended at -126.2 ps on 431
endpoints. The stage report, with placement wires at SS::

  flow: result cells 67739 area_um2 9394.9 slvt_pct 7.6 flops 7159 gated_pct 81.2
  flow: result wns_ps -133.3 tns_ps -32141.1 hold_ps 31.0

================================  ==================  ==================
at SS, wires from placement       ``tunja_rtr_place_8``  ``tunja_rtr_place_9``
================================  ==================  ==================
worst setup slack                 -167.8 ps           -133.3 ps
total negative slack              -48.6 ns            -32.1 ns
worst hold slack                  +31.3 ps            +31.0 ps
crossbar into the tiles           not recorded        +166.4 ps
cells                             62,480              67,739
================================  ==================  ==================

The worst path is still the allocator's cycle, from ``u_tile_mesh_e``'s
``credit_pulse[0]`` pin (123.1 ps) through 27 cells to
``u_alloc.g_root_enable[4].source_enable_reg/D`` at 1,079.6 ps, against a
required time of 946.2 ps. Sizing and buffering do not shorten it.

The resizer's warning says that 151 um is the length at which buffering stops
paying for itself in delay. A limit of 100 um was kept because its purpose here
is the routed slew, which is not judged until a routed run of this flow.
