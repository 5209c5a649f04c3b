Top, placement with the keep-out rows cut
=========================================

This run placed the top after the rows were cut at the fuse keep-out, with the RTL
as it stood a few minutes after the first run and the tile views of the second tile
run (85.0 x 67.5 um). The die grew with the tile::

  Die outline: tile 84.996 x 67.500 um, die 398.034 x 203.040 um

Detailed placement passed, no cell and no supply shape on M1 to M7 lies in the
keep-out, and the M8 and M9 strap pairs stand at 50 um, VSS at 22.2 um and VDD at
26.2 um from the die's corner in each direction.

Result
------

The worst path at SS is inside the allocator, from an output stage's ``taken``
register to an input arbiter::

  Startpoint: u_alloc.g_output[4].u_output.taken[5]_reg
  Endpoint: u_alloc.g_input[3].u_input.g_link.u_arbiter.first[3]_reg
  tns max -78.61
  wns max -5.50

The crossbar into the tiles had 220 ps to spare. Its worst path starts at the
crossbar select register in the allocator, whose QN drives 19 loads through a chain of
placement buffers, and ends at ``u_tile_express_w/xbar_flit[14]`` after 76 ps of wire.

Pins lost
---------

The die pins were not where the floorplan hook put them. The pin placer of the
placement stage ran again, because the flow drops the floorplan's footprint variable
before that stage, and moved every pin that was only PLACED (north links over
columns 1 to 3, local and APB pins spread over both long edges, all on M4 and M5). The
figures above are therefore for the wrong pins. The fix gives every pin the FIRM
status, which that placer leaves alone (checked on this run's floorplan: no pin was
taken), in the tile too, where the groups had survived but were placed twice.

======================== ============== ================= ==============
figure                   plan           first run         this run
======================== ============== ================= ==============
die                      410 x 206 um   377.3 x 194.4 um  398.0 x 203.0 um
top's own cells placed   17,000         ..                51,651 with repair
WNS / TNS at SS          within -50 ps  failed in DPL     -5.5 / -78.6 ps
crossbar slack at SS     ..             ..                +220.1 ps
hold at SS               ..             ..                +20.0 ps
SLVT share               at most 35%    ..                12.6%
top flops behind a gate  ..             ..                84.8%
======================== ============== ================= ==============
