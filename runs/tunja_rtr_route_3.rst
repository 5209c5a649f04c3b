Top, global routing on the 2:1 floorplan
========================================

The top of ``tunja_rtr_cts_4`` (the tree on ``tunja_rtr_place_8``, -165.1 ps
setup and -8.1 ps hold at SS) was routed globally with repair after global
routing left out.

With 30 congestion iterations the overflow fell from about 1,160 tracks at the
tenth to about 200 at the 25th, all beside the clock pin (x = 220 to 240 um)
and at the south link pins (x = 300 to 340 um). The router then dropped the
clock nets' non-default rules one at a time and started again
(``GRT-0273 Disabled NDR (to reduce congestion) for net: delaynet_136_clk``),
and the run was stopped. With 20 iterations and congestion allowed it ended at
131 tracks::

  M2             1518417        549434           36.18%             2 /  0 / 44
  M7              932737         44858            4.81%             0 /  1 /  9
  Total          8222430       2499268           30.40%             6 /  4 / 131
  [ERROR GRT-0116] Global routing finished with congestion.

The error came from the stock stage's last incremental round, which ends
without ``-allow_congestion``.

Fix, not yet run
----------------

``flow/tunja_rtr/route_rules.tcl`` takes the non-default rule off every clock
net before global routing and lets the incremental rounds keep the overflow,
so that the detailed router resolves it. A run with it was started and did not
finish in the session. The register files' gates are moved beside their
memories' clock pins and sized up to ICGx3 after the tree (an ICGx1 drove a
memory pin with a 380 ps slew in ``tunja_rtr_cts_4``); this was checked on the
tree's database only, not in a flow run.
