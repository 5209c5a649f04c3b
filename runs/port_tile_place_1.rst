Port tile, first synthesis and placement
========================================

The first run of the tile took the RTL through synthesis, floorplan, timing-driven
global placement and the repair after placement, at 1.0 GHz and full size. It was
made with ``make tile-place FLOW_CORES=4`` and reported at the slow corner by
``flow/common/place_report.tcl``.

Synthesis
---------

The tile came out at about half the planned cell count. Flip-flops map to
``DFFHQNx1`` only, and the clock gates are the root gate, the input-register gate
and 32 gates inferred by ``clockgate``.

::

     12382 2.24E+03 cells
      5049 1.47E+03   DFFHQNx1_ASAP7_75t_L
        34    8.923   ICGx1_ASAP7_75t_R

Outline
-------

The plan's 88 x 69 um rests on 3,500 um2 of cells. The floorplan hook sizes the core
for the finished tile instead, the synthesized area plus the scan flop swap plus 5%
for the tree, hold buffers and taps, at 58% and the plan's aspect ratio::

  Tile outline: synthesized 2242.1 um2, scan 368.1 um2, finished 2740.7 um2
  Tile outline: core 77.652 x 61.020 um (226 rows), die 79.812 x 63.180 um

The top's die shrinks with it (see the top's record).

Placement
---------

The worst path at SS is a switch register driving its pin::

  57.5   57.5 v switch_flit[116]_reg/QN (DFFHQNx1_ASAP7_75t_L)
  10.5   68.0 ^ _17220_/Y (INVx2_ASAP7_75t_SL)
  23.8   91.8 ^ output484/Y (BUFx3_ASAP7_75t_SL)
               90.0   data required time
               -2.2   slack (VIOLATED)

The crossbar budget gives the switch register 120 ps to its pin, and the 30 ps setup
uncertainty is taken from it again in the tile, which leaves 90 ps. The scan twin of
the flop has only an inverted output, so the path holds a flop, an inverter and the
port buffer. The miss is within the 50 ps target and was left as it is. The flow's
own repair, which sees both corners in one session, reported +0.04 ps for the same
database.

Hold was repaired with 118 buffers, but the fast corner still missed by 7.2 ps at
``tx_flit[3]_reg/D`` (RSZ-0066), from ``xbar_flit`` with its input delay of 0 and
ideal clocks. It is judged again after the clock tree, where the input delays count
from the mean register arrival.

========================== ============== ==============
figure                     plan           placed
========================== ============== ==============
cells                      22,000         12,679
cell area                  3,500 um2      2,292 um2
outline                    88 x 69 um     79.8 x 63.2 um
utilization (cells, core)  58%            48%
WNS / TNS at SS            within -50 ps  -2.2 / -5.5 ps
hold at SS                 ..             +3.3 ps
SLVT share                 at most 35%    7.5%
flops behind a gate        at least 92%   97.1%
========================== ============== ==============

The utilization is below the target until scan is inserted and the tree is built,
for which the outline leaves room. The first attempt at the report stopped on a Tcl
error in ``place_report.tcl`` and was run again after the fix. Not checked yet: the
clock tree, routing, and the early sign-off run, which waits for the tile's sign-off
configuration.
