Top, first routed database, GDS and complete sign-off run
=========================================================

The tree of ``tunja_rtr_cts_5`` was routed with ``make top-final FLOW_CORES=12``
at commit 9b725b2, with no repair after global routing.

Global routing
--------------

The first attempt, with the rules of ``tunja_rtr_route_3``, reached the
stage's end with 132 tracks of overflow and then stopped::

  Repair antennas...
  [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
  estimate_parasitics -global_routing
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Cause: with no antenna diode in the libraries, ``repair_antennas`` sets the
router up afresh, which drops the routes, and then returns at GRT-0246
without repairing anything. Fix: ``route_rules.tcl`` leaves the call out when
the libraries hold no CORE ANTENNACELL master, and the route stage's key now
includes that file. The second attempt ended at 134 tracks (21 minutes)::

  Total          8222427       2500674           30.41%             5 /  4 / 134
  flow: no antenna diode in the libraries, so repair_antennas is left out and the global routes kept

The overflow lies at the south link pins (x = 300 to 340 um, y under 10 um)
and beside the clock pin (x = 200 to 240 um at y = 0 and y = 60 um).

Detailed routing and finish
---------------------------

The detailed router took the overflow: 39,583 violations after the first
iteration, 322 after the third and 0 after the ninth, in 48 minutes at 12
threads and 31.9 GB. Fill, the final report and GDS followed; 67,262 cells of
the top's own, 9,017.7 um2.

Sign-off
--------

``signoff run signoff/tunja_rtr.toml -j 8 --record`` ran complete in 39
minutes: 24 checks passed, among them drc, lvs, routing, grid, ir, power,
equiv, rtl, gatesim, bench, coverage and mutants. It failed on::

  FAIL  structure    2 constant outputs and 21 unread inputs not listed under [[allow]]
  FAIL  crossings    15576 crossings with no [[crossing]] entry
  FAIL  slack        setup/func/SS -332.8 ps (1003 of 17537 endpoints), output_setup/func/SS -444.1 ps,
                     hold/func/SS -5.6 ps (1 endpoint), hold/func/FF -10.9 ps (58 endpoints)
  FAIL  electrical   slew/func/SS: 862 pins over; worst output3362/A 1.66 ns (at most 0.32)
                     capacitance/func/SS: 21 pins over; worst _47285_/Y 80.32 fF (at most 46.08)
  OPEN  levels       port_tile says OPEN
  figures: power_mw=46.501 setup_slack_ns=-0.44412 hold_slack_ns=-0.01092 die_area_um2=1.0456e+05

structure and crossings were gaps in the configuration: the pins are constant
or unread by design, and the crossings are the APB bridge's toggles, held
data and resets, and the tile's tied escape-port bits. With the entries of
commit 3ba9e8c both checks pass (``signoff --only structure,crossings``).

Slew, capacitance and output setup come from nets that routing made longer
than placement estimated: ``u_eject.show_buffer_reg`` to ``local_out_flit[108]``
runs through a BUFx3 into 71.5 fF and arrives at the output buffer with a 1.35
ns slew. The global-routing report of the same stage already showed it, at
-507.8 ps. No repair ran after global routing.

A second complete run on the same databases, with the configuration of commit
3ba9e8c, ended (57 minutes at ``-j 6``)::

  OPEN  electrical   1 of 13 items passed
  OPEN  slack        24 of 36 items passed
  OPEN  levels       port_tile says OPEN
  SIGNOFF OPEN tunja_rtr (not signed off): 26 passed; open: slack, electrical, levels

The project's own checks on this database
-----------------------------------------

- ``make flat-timing``: setup -491.5 ps at SS (2,041 endpoints, 1,599 of the
  worst 2,000 across a tile boundary), hold -10.3 ps at SS and -23.2 ps at FF.
- ``make clock-tree``: clk insertion 762.6 ps at SS (434.1 ps at FF), setup
  skew 271.1 ps at SS; the top's registers span 620 to 763 ps, the tiles' 617
  to 687 ps.
- ``make shares``: SLVT 10.0% of 192,654 cells, 95.4% of flops gated, tile
  utilization 58.3%, channels 10.0 um.
- ``make scan-sim-top``: all 37 chains shifted in the routed netlist, 3,646
  cycles, PASS (44 minutes).

Repair on the global routes, tried and stopped
----------------------------------------------

A variant of ``route_rules.tcl`` (commit 6ca4b7a) ran repair_design, setup
repair within the tree's bound and hold repair once on the global routes,
before detailed routing. Before the repair the global routes timed at -479.3
ps setup and -9.5 ps hold, with 659 pins over the slew limit and 19 over the
capacitance limit. repair_design then worked through 14,000 of its 72,514
nets without a change and stayed there on one thread for more than 15
minutes, and the run was stopped. The repair is taken out again, so that the
committed flow rebuilds this run. Next: find the net that stalls it, or
buffer the long nets after placement with their routed length in view (the
pin-side overflow at the south link pins is what lengthens them).
