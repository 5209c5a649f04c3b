Port tile, pins placed by the floorplan alone
=============================================

In the earlier runs the pins went in twice. The floorplan hook placed them in groups
with ``place_pins``, and the placement stage ran ``place_pins`` again, since the flow
drops the footprint variable before that stage. The groups survived in the database,
so the second pass kept them in order, but the pins moved. Marking the pins FIRM made
that second pass crash::

  stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
  Signal 6 received
  make[2]: *** [/opt/orfs/flow/Makefile:455: do-3_2_place_iop] Error 1

The pin groups that ``set_io_pin_constraint`` leaves in the database name pins that the
placer has dropped as fixed. The hook now places every pin itself with ``place_pin``,
spread evenly over its group's stretch of the south edge on M5 tracks, with no stored
groups, and marks them FIRM. The placement stage then finds nothing to do::

  All pins are placed. Skipping global placement without IOs
  [INFO PPL-0002] Number of I/O             0

The groups stand as before, west to east: link (302 pins, 2.0 to 35.6 um), control
(38, to 39.8 um), crossbar (289, to 71.9 um) and allocator (100, to 83.0 um).

========================== ============== ==============
figure                     second run     this run
========================== ============== ==============
cells after placement      13,813         13,808
cell area                  2,606 um2      2,606 um2
WNS / TNS at SS            -1.9 / -5.5 ps -2.5 / -9.8 ps
hold at SS                 +3.2 ps        +3.1 ps
hold at FF (flow's repair) -7.2 ps        -7.3 ps
SLVT share                 6.8%           6.8%
flops behind a gate        97.5%          97.5%
========================== ============== ==============

The worst path is still a switch register to its pin (92.5 ps against 90 ps). The
early sign-off run on this database passed with the port entries described in the
tile's early record, and failed its sdc check without them.
