Top, global routing trials of the link pins
===========================================

Three global routing trials of the placed top (``tunja_rtr_place_9``), each
with ``flow/common/route_check.tcl`` (30 congestion iterations, congestion
allowed). Only the die pins differ between them.

====================  ======================================  ==========================  =========
trial                 pins over the tiles                     overflow after iterations   runtime
====================  ======================================  ==========================  =========
``route_check_2``     M7 and M5 alternating, links over       59 in 52 gcells after 20,   stopped
                      133 to 150 um                           still open
``route_check_3``     M7 only, links over 133 to 150 um       60 in 51 gcells after 15,   stopped
                                                              still open
``route_check_4``     M7 only, links over two tiles           0 after 9                   3 min 23 s
                      (6 to 224 um north, 231 to 435 um
                      south)
====================  ======================================  ==========================  =========

Cause
-----

Every overflow of ``route_check_2`` was horizontal, in the 4 um strip between
the south tiles and the die edge, at x = 310 to 330 um, on the south link nets::

  violation type: Horizontal congestion
        srcs: net:mesh_s_tx_flit[112] net:mesh_s_tx_flit[126] net:express_s_rx_flit[104] ...
        comment: capacity:26 usage:28 overflow:2
        bbox = (321.4800, 0.5700) - (322.0500, 1.1400) on Layer -

The wires ran along the strip to the channel between columns 2 and 3 instead of
rising over the tile. Over a tile only M7 is free, and the fifth congestion
report shows its vertical capacity: 0 in 42 of the 88 gcell columns between x =
250 and 300 um, and 4 or 5 in the others, so about 4 tracks a um. A pin on M5
can't rise over the tile at all. With M7 pins alone (``route_check_3``) the
same strip still overflowed, because 604 wires over 133 um need 4.5 tracks a
um.

Fix
---

Every pin that stands over a tile is on M7, and each pair of links is spread
over two tiles, 3 wires a um (``pins.tcl``). Global routing then ends without
overflow, in 3 minutes 23 seconds against more than 20 minutes before::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1547555        577813           37.34%             0 /  0 /  0
  M3             1938430        653219           33.70%             0 /  0 /  0
  M4             1480802        511800           34.56%             0 /  0 /  0
  M5             1438116        415833           28.92%             0 /  0 /  0
  M6              928488        278296           29.97%             0 /  0 /  0
  M7              932737         40132            4.30%             0 /  0 /  0
  Total          8266128       2477093           29.97%             0 /  0 /  0

The trials moved the pins on the placed database (``place_pin`` again with the
new ``pins.tcl``), so the port buffers stand where placement put them for the
old pins. A placement with the new pins is the next run's.
