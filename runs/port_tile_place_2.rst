Port tile, placement of the updated RTL
=======================================

The tile's RTL grew between the first run and this one (12,382 to 13,329 cells at
synthesis, 5,943 flip-flops), and the content hash of the RTL started the tile again
from synthesis. The floorplan hook resized the outline from the new area, with no
change to any script::

  Tile outline: synthesized 2538.1 um2, scan 433.2 um2, finished 3119.9 um2
  Tile outline: core 82.836 x 65.340 um (242 rows), die 84.996 x 67.500 um

The worst path is again a switch register driving its pin, 1.9 ps over the 90 ps that
the crossbar budget leaves after the setup uncertainty::

  57.8   57.8 v switch_flit[119]_reg/QN (DFFHQNx1_ASAP7_75t_L)
  11.8   69.6 ^ _18209_/Y (INVx2_ASAP7_75t_SL)

The fast-corner hold miss of the first run is unchanged (RSZ-0066, -7.2 ps at
``tx_flit[66]_reg/D`` after 137 hold buffers), with ideal clocks and input delays of 0.

========================== ============== ============== ==============
figure                     plan           first run      this run
========================== ============== ============== ==============
cells after placement      22,000         12,679         13,813
cell area                  3,500 um2      2,292 um2      2,606 um2
outline                    88 x 69 um     79.8 x 63.2 um 85.0 x 67.5 um
WNS / TNS at SS            within -50 ps  -2.2 / -5.5 ps -1.9 / -5.5 ps
hold at SS                 ..             +3.3 ps        +3.2 ps
hold at FF (flow's repair) ..             -7.2 ps        -7.2 ps
SLVT share                 at most 35%    7.5%           6.8%
flops behind a gate        at least 92%   97.1%          97.5%
placement overflow         ..             0.10           0.10
========================== ============== ============== ==============

The views for the top (LEF, and Liberty at the slow, fast and typical corners, each
written in a session of its own from the SDC without its driving cells) were written
from this database. Not checked yet: clock tree, routing and DRC.
