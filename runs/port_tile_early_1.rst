Port tile, early sign-off of the constraints
============================================

The tile's constraints were checked with
``signoff run signoff/port_tile.toml --early build/flow/port_tile/place.odb`` on the
placed database of the first run.

First check
-----------

Lock, placement (taps), exceptions and the constrained check passed. The sdc check
failed on every port::

  fail input_delay/func: cfg_coord_x[0], ... no [[timing.port]] gives input_ns
       (the SDC has [0, 0.4] ns as written at SS)
  fail driver/func: cfg_coord_x[0], ... driven by BUFx2_ASAP7_75t_R, and no
       [[timing.port]] gives its driver
  fail load/func: credit_pulse[0], ... no [[timing.port]] gives load_ff (the SDC has 5)

The tile's limits hold no port budgets, so the check has nothing to compare the SDC
against. The budgets of the tile's SDC were written as ``[[timing.port]]`` entries in a
scratch copy of the tile's configuration (one entry for each pin group, the shift
budget of 3.0 ns for every port in shift, and the driver and load for all ports).

Second check
------------

With those entries every group passed::

  PASS  constrained  19 of 19 items passed, 22 s
  PASS  exceptions   3 of 3 items passed, 22 s
  PASS  sdc          20 of 20 items passed, 23 s
  SIGNOFF PARTIAL port_tile (not signed off): 5 passed

================= ============ ============
item              first check  second check
================= ============ ============
sdc               12 of 20     20 of 20
constrained       19 of 19     19 of 19
exceptions        3 of 3       3 of 3
================= ============ ============

The entries still have to go into the tile's own configuration. The check also notes
that the design's flow SDC list names the shift SDC, which the main mode does not list.
The shift mode was read by OpenROAD alone as well: with ``scan_en`` held at 1 the root
gate passes no rising edge there, so 4,518 endpoints showed as unconstrained in the
flow's own timer, which sign-off times by itself.
