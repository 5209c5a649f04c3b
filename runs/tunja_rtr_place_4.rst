Top, placement with the allocator's flags registered
====================================================

This run placed the top after the allocator was restructured. The tile views and
flow settings were the same as for the third run. Timing at SS now meets the
target::

  tns max -90.70
  wns max -5.01
  worst slack min 13.49
  flow: result cells 58167 area_um2 7259.7 slvt_pct 12.4 flops 7159 gated_pct 81.2

Cause
-----

In the third run every failing endpoint was in the allocator, on one path from an
output stage's credit count to an input stage's ``just_granted`` register::

  Startpoint: u_alloc.g_output[6].u_output.count[0][19]_reg
  Endpoint: u_alloc.g_input[8].u_input.just_granted[0]_reg
     2    4.6   49.9   58.4  218.7 v _55867_/Y (OR5x1_ASAP7_75t_SL)
     5   24.4   26.8   71.9  970.1 v place16368/Y (BUFx24_ASAP7_75t_SL)
     1    0.6   15.7   82.0 1052.1 v _79234_/Y (AND2x4_ASAP7_75t_SL)
                            1052.1   data arrival time
                             -91.7   slack (VIOLATED)

About 390 ps went into rebuilding the credit and ownership state in force from
``count``, ``owned`` and the ``taken`` register of the last grant, and into the
buffer trees that carry it to 52 input VCs. The input stage and its arbiter took
about 300 ps, the output arbiter and the grant collection about 200 ps. The last
150 ps were the grant of an input, which fanned out to twelve ``just_granted``
flops, the grant register and the pointer of the input arbiter.

Fix
---

The allocator's behaviour is unchanged. Only its registers moved:

* Each output VC has ``has_credit`` and ``free`` flops, loaded at every edge from
  their next state. A credit pulse of the current cycle is the only term ORed in
  ahead of the requests. The grant of the cycle selects between two prepared
  values. The thermometer count still trails by one edge and only supplies the
  "two or more" bit.
* An input stage registers its chosen VC, that flit's tail flag and its grant as
  they are, and forms ``just_granted`` and ``just_granted_body`` from them in the
  next cycle. The late grant now drives one flop and the root gate copy.
* Both arbiters register their grant and ``advance`` unchanged and move the
  pointer at the start of the next cycle, before the requests arrive.
* An output arbiter advances on the OR of its requests, which equals the OR of its
  grants and settles earlier.

No register was duplicated, so none depends on synthesis keeping equal flops
apart. The grant register, the input arbiter's ``advance`` flop and the input
stage's grant flop have the same input and reset, and synthesis merges them as
intended.

A first placement also looked up every input VC's output VC ahead of the input
arbiter, so that the choice only selected the result. Its timing was the same
within noise, but it cost 1,119 placed cells and 122 um2, so it was dropped. Its
database and report stand in the top's build folder.

Checks
------

The allocator's scratch bench ran the new allocator beside the previous one, fed by
the same inputs, and compared every output in every cycle (296,048 cycles in 12
runs, for both versions above). No output differed, not even the fields that the
tiles ignore without ``grant_valid``. All assertions were compiled in, including a
new one that holds ``has_credit`` equal to the trailing count. The bench's own
checks (credits, owners, ejection channels, escape VC, crossbar selects, root gate
copies) passed in every run.

=================================== ================================
bench run                           result
=================================== ================================
single VC stream to one output      0.728 flits per cycle, as before
two VCs to one output               1.001 flits per cycle
local lanes A and B interleaved     1.008 flits per cycle
permutation, all nine outputs       1.000 to 1.002 flits per cycle
random traffic, 8 seeds             all flits delivered, no error
=================================== ================================

The project's testbench passed all 12 runs (``signoff run signoff/tunja_rtr.toml
--only design,bench``) with the same figures as before::

  FIGURE cycles 4285
  FIGURE port_flits_per_cycle 0.9970
  FIGURE head_latency_cycles 6
  FIGURE probe_update_cycles 12

The unit synthesis of the allocator (Yosys and ABC at a 500 ps target, RVT and
SLVT at SS, ideal wires, inputs at 120 ps) did not show the gain. Its worst path
was 791.1 ps before and 802.7 ps after, and its cell count moved from 16,521 to
16,874 and 17,396 in two runs of the same logic. With ideal wires that synthesis
never saw the buffer trees of the placed path, so the top was placed anyway.

Result
------

The worst path now ends at the root gate copy of the grant register for the south
mesh tile, which stands beside the tile. The next failing endpoints are within
5 ps::

  u_alloc.g_root_enable[3].source_enable_reg/D  962.21  967.22  -5.01 (VIOLATED)
  u_alloc.g_root_enable[1].source_enable_reg/D  962.34  967.11  -4.76 (VIOLATED)
  u_alloc.g_input[1].u_input.g_link.u_arbiter.last_advance_reg/D  960.11  964.65  -4.54 (VIOLATED)
  u_alloc.g_input[7].u_input.route_vc[2][2]_reg/D  962.94  967.29  -4.34 (VIOLATED)

========================== ================= ================= =================
figure                     third run         with VC lookup    this run
========================== ================= ================= =================
WNS / TNS at SS            -91.7 / -5,194 ps -8.6 / -78.3 ps   -5.0 / -90.7 ps
hold at SS                 +12.0 ps          +19.8 ps          +13.5 ps
crossbar into tiles        +221.9 ps         +187.0 ps         +209.8 ps
top's own cells, synthesis 49,474            49,172            51,479
top's own cells, placed    57,164            59,286            58,167
top's own cell area        7,205 um2         7,382 um2         7,260 um2
SLVT share                 13.2%             13.0%             12.4%
top flops behind a gate    81.6%             81.2%             81.2%
placement overflow         0.10              0.10              0.10
========================== ================= ================= =================

The share of gated flops fell by 0.4 points, because the new flags and the
arbiters' grant registers load at every edge and have no enable.

Not checked
-----------

The tile's stamps were out of date (its configuration changed after its
synthesis), so ``make top-place`` wanted to rebuild the tile. The top was built with
the tile's abstract stamp marked as old (``make -o``), from the views that stood in
the tile's build folder at the time. This run was made in a separate build folder
(``FLOW_BUILD``) with the same tile views. The next plain ``make top-place``
rebuilds the tile first. Clock tree, routing, the early sign-off run, gate-level
simulation and equivalence were not run.
