Top, band widened to a 2:1 outline with a wide tile
===================================================

Global routing of the first top overflowed in its 60 um band at both M7 pitches
(``tunja_rtr_cts_1``). A count of the nets whose pins lie on both sides of a
vertical cut through the placed top of ``tunja_rtr_place_5`` showed the cause:

==================== ====== ====== ====== ====== ======
cut at x (um)        100    150    190    230    260
==================== ====== ====== ====== ====== ======
nets across the cut  1,627  2,197  2,463  2,839  1,842
==================== ====== ====== ====== ====== ======

At about 41 horizontal tracks per um on M2, M4 and M6 after the router's
derating, the band had about 2,460 tracks, against the plan's estimate of 1,780
wires. The crossbar's partial products and the allocator's fan-in cross the
cuts as well as the flits. The vertical overflow sat over the tile columns that
carried two links each on M7, the only layer over a tile (604 wires over 85 um).

Fix
---

* The tile is wide and low (height 0.6 times the width) and sized with the
  12% growth that ``port_tile_route_2`` showed, so it ends at 58%: 99.8 x 61.0
  um. The 2:1 outline then leaves a band of 98.7 um (about 4,000 tracks), and
  the die is 457.2 x 228.7 um.
* The north and south link pins are spread over about 150 um each.
* The top maps without ABC's buffers. Its synthesized count fell from 51,641 to
  47,228 cells, under 1.5 times the 34,000 planned.
* The clock pins get the die's clock spine as their driver in place of a link
  driver, which took 125 ps to the first tree buffer.
* ``scan_en`` paths to ``pclk`` flops are timed against ``pclk`` in the flow.
* The register files' gates hang on leaf nets of the register tree.

================================ ================= =================
figure at SS (flow constraints)  tunja_rtr_place_5 tunja_rtr_place_6
================================ ================= =================
die                              398.0 x 203.0 um  457.2 x 228.7 um
band                             60.0 um           98.7 um
synthesized cells                51,641            47,228
placed cells                     63,405            61,112
placed WNS after repair          -55.8 ps          -12.8 ps
placed hold WNS                  +15.4 ps          +14.1 ps
================================ ================= =================

A review of the changed plan then moved the bump grid so that the fuse bank's
bump stands in the keep-out, and the clock pin below the channel between
columns 1 and 2 (``tunja_rtr_place_7``: -5.2 ps setup, +17.3 ps hold, 60,932
cells). The global routing trial of ``tunja_rtr_place_6`` was stopped for that
run, and ``tunja_rtr_route_check_1`` judged ``tunja_rtr_place_7``.
