Top, first floorplan and placement
==================================

The first run of the top took the RTL as it stood at the time through synthesis,
floorplan and timing-driven global placement, with the tiles as hard macros from the
tile's placed views. It was made with ``make top-place FLOW_CORES=6``.

Synthesis
---------

The top's own logic came out far above the plan's 17,000 cells and above the limit
of 34,000 (eight tiles and five register files aside)::

     47486 2.54E+04 cells
      5548 1.62E+03   DFFHQNx1_ASAP7_75t_L
       218   57.212   ICGx1_ASAP7_75t_R
         8 1.83E+04   port_tile

With the RTL of a few minutes later the count was 47,055, of which 47,042 are the
top's own cells (5,940 um2). Almost 4,300 of them are ``BUFx2`` and 4,400 ``INVx1``
from technology mapping.

Floorplan
---------

The die follows from the tile's outline: four tiles and three 10 um channels, 4 um at
the west edge and a 24 um column east of the tiles, and two tile rows round a 60 um
band::

  Die outline: tile 79.812 x 63.180 um, die 377.298 x 194.400 um

Placement failure
-----------------

Detailed placement stopped::

  [WARNING DPL-0004] Placed in rows check failed (75).
   PHY_EDGE_ROW_0_Right_0
   PHY_EDGE_ROW_10_5_Right_98
  [ERROR DPL-0033] detailed placement checks failed.

The 75 cells are the endcaps at the east end of the rows that reach the fuse
keep-out. The placement blockage over the keep-out cut those rows after the endcaps
had been placed, which left the endcaps off any row. The fix cuts the rows at the
keep-out's west edge in the floorplan hook, before the taps go in, and keeps the
blockage and the M1 to M7 obstructions.

============================ ============== ==============
figure                       plan           this run
============================ ============== ==============
top's own cells              17,000         47,042
die                          410 x 206 um   377.3 x 194.4 um
placement                    ..             failed (DPL-0033)
============================ ============== ==============
