Top, placement with the die pins in place
=========================================

This run placed the top with the RTL as it stood at the time (49,474 cells of the
top's own, 6,388 um2, at synthesis), the die pins placed FIRM by the floorplan hook,
and the views of the tile's third run. The pins now stand as planned: the north links
over column 1, the local port, APB, resets and test pins in the west half of the south
edge, the clock at its centre line, the south links from there to the east side of
column 2, and the east and west links at the height of the band.

Placer divergence
-----------------

With the pins fixed, routability-driven global placement stopped::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The top is only about 20% full outside the tiles, so density was not the cause. The
routability mode was turned off (``GPL_ROUTABILITY_DRIVEN = 0``), and placement and
repair then finished. The change was made in the top's configuration and the stages
from placement on were run directly in ORFS, so the top's stamps predate it and the
next ``make top-place`` starts again from synthesis.

Result
------

Timing at SS misses the target. The worst paths are inside the allocator, from an
output stage's credit count to an input stage's ``just_granted`` register::

  Startpoint: u_alloc.g_output[6].u_output.count[0][19]_reg
  Endpoint: u_alloc.g_input[8].u_input.just_granted[0]_reg
  tns max -5193.49
  wns max -91.72

Before repair the same paths missed by 280 ps, so the allocator's single cycle from
the credit counts through both arbiter stages is the first thing to fix, in the RTL
(for example, by registering eligibility) rather than in the flow.

The crossbar into the tiles has 222 ps to spare, with the crossbar select register as
its worst start. The path from a tile's switch register could not be judged from these
views. The tile's view was written before its clock tree, and the one wire from its
clock pin to 6,000 flops gave a clock-tree arc of 854 ps, which the top, with ideal
clocks, took off the switch register's output arc (-764 ps instead of about 82 ps).
Taking the view's own 82 to 107 ps instead, the worst such path reaches the far tile's
pin at about 670 ps (565 ps in the top, against the plan's 450), about 270 ps ahead of
its setup. The first set of views also carried the tile's port delays in its output
arcs. The view script now reads only the clocks, derates and case analysis.

========================== ============== ============== ===============
figure                     plan           second run     this run
========================== ============== ============== ===============
die                        410 x 206 um   398.0 x 203.0  398.0 x 203.0 um
top's own cells placed     17,000         51,651         57,164
top's own cell area        ..             6,349 um2      7,205 um2
WNS / TNS at SS            within -50 ps  -5.5 / -78.6   -91.7 / -5,194 ps
crossbar into tiles        ..             +220.1 ps      +221.9 ps
hold at SS                 ..             +20.0 ps       +12.0 ps
SLVT share                 at most 35%    12.6%          13.2%
top flops behind a gate    ..             84.8%          81.6%
placement overflow         ..             0.10           0.10
========================== ============== ============== ===============

The early sign-off run on this database passed lock, placement, sdc, constrained and
exceptions with the port entries and the tile's typical view added to a scratch copy
of the top's configuration. With the configuration as it stands, sdc, constrained and
exceptions cannot run, because the tile's macro entry has no typical view. Not run:
clock tree, routing, DRC, IR.
