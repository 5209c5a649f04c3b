Top, global routing of the changed top with repair
==================================================

``make top-route FLOW_CORES=10`` was started on ``tunja_rtr_cts_6`` with the
routing settings of 57f32c0: no ``-allow_congestion``, and repair on the global
routes switched on (``SKIP_INCREMENTAL_REPAIR = 0``). Global routing ended
without overflow in 3 min 31 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1564334        598421           38.25%             0 /  0 /  0
  M3             1946122        672156           34.54%             0 /  0 /  0
  M4             1493703        519989           34.81%             0 /  0 /  0
  M5             1447382        422711           29.21%             0 /  0 /  0
  M6              929708        283639           30.51%             0 /  0 /  0
  M7              935347         46613            4.98%             0 /  0 /  0
  Total          8316596       2543529           30.58%             0 /  0 /  0

``tunja_rtr_route_4`` ended global routing with 134 tracks of overflow after
``-allow_congestion``, and its repair on the global routes
stopped at net 14,000 of 72,514 for over 15 minutes. Here ``repair_design`` on
the global routes went on without a stall, and had repaired 42 nets with 38
buffers and 16 resized cells at net 73,000 of 74,903::

      70000 |     +0.0% |      16 |      36 |            40 |      4903
      73000 |     +0.0% |      16 |      38 |            42 |      1903

The run was not finished when this was recorded: timing repair on the global
routes, the incremental global routes and detailed routing were still to come,
so no routed database, signoff run or flat timing of the changed top exists
yet.
