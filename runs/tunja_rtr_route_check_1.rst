Top, global routing trial of the placed top
===========================================

``make top-route-check`` routed the placed top of ``tunja_rtr_place_7``
globally with the flow's settings, 30 congestion iterations and congestion
allowed, before any tree was built::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1507965        566674           37.58%             3 /  0 / 274
  M3             1924728        682005           35.43%             0 /  2 / 160
  M4             1475289        541116           36.68%             3 /  0 / 91
  M5             1434121        428662           29.89%             0 /  2 / 25
  M6              924029        230459           24.94%             1 /  0 / 28
  M7              930537         36224            3.89%             0 /  1 /  1
  Total          8196669       2485140           30.32%             7 /  5 / 579
  [INFO GRT-0303] Global routing runtime = 00:27:57

The band no longer overflows: the summed overflow fell from 70,562 tracks in
the first top's 25th congestion report to 579, and the fifth report's 1,089
horizontal overflow was already cleared from the band. What remains sits in the
4 um strips between the tile rows and the die edge, at the south link pins (x =
220 to 240 and 300 to 340 um) and at the north link pins, where the flow had
placed the port buffers in the few rows there.

Fix
---

The rows in the edge strips above and below the tile rows are removed in the
floorplan, so the port buffers stand in the band and only the pins' wires use
the strips (``tunja_rtr_place_8``).
