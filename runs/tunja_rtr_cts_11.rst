Top, register files clocked with their flops
============================================

The hierarchy's clk skew between registers (``make clock-tree`` on
``tunja_rtr_route_8``) was 161.8 ps for setup and 163.7 ps for hold at SS, both
from a queue register file against an injection-lane flop. The register files
were clocked at 526.6 to 548.9 ps and the top's flops from 396.6 ps, because
each register file's clock gate hung on the nearest leaf net of the tree, so
its clock came a gate's delay after the flops.

``flow/tunja_rtr/cts_memories_join.tcl`` (17a83e7) still hangs each gate on its
nearest leaf first and then times the tree. For each register file, the target
is the mean SS arrival of the flops that it exchanges data with, and the gate
moves to the buffered tree net within 70 um whose arrival, plus a wire estimate
and the gate's delay, comes nearest that target. A gate is never clocked
earlier than the setup of its enable and of the memory inputs allows (20 ps
margin). The gate is ``ICGx8DC_ASAP7_75t_L`` in place of ``ICGx3_ASAP7_75t_R``,
which drives the 25 fF clock pin at SS in about 35 ps instead of about 80.

The tree stage of 17a83e7 was run (``tunja_rtr_cts_11``, 4 threads, 33 min)
on the placed database of the clean-checkout build of 2fba578, and compared
with that build's tree stage. Arrivals are nominal delays at SS with placement
parasitics, each register file's clock pin against the minimum, mean and
maximum of its flops:

================  =========================  =======================================
register file     2fba578                    17a83e7 (wclk / rclk)
================  =========================  =======================================
u_queue_ram_0     576.5 vs 418 / 434 / 478   529.3 / 529.4 vs 444 / 461 / 521
u_queue_ram_1     572.3 vs 418 / 431 / 478   461.4 / 461.5 vs 444 / 457 / 521
u_queue_ram_2     558.6 vs 418 / 437 / 478   518.5 / 474.9 vs 444 / 466 / 521
u_estimate_ram    557.5 vs 424 / 436 / 474   493.4 / 463.0 vs 450 / 462 / 504
u_weight_ram      542.7 vs 415 / 437 / 480   491.1 / 522.7 vs 441 / 465 / 522
================  =========================  =======================================

=======================================  ======================  ======================
stage figure                             2fba578                 17a83e7
=======================================  ======================  ======================
worst setup / hold in the stage          -11.74 / 8.00 ps        -9.64 / 6.60 ps
stage report at SS: WNS / TNS            -19.9 ps / -157.9 ps    -20.9 ps / -197.2 ps
hold buffers in the stage log            1,376                   1,169
cells / area                             69,726 / 9,885.2 um2    68,649 / 9,821.3 um2
worst hold at register-file inputs, FF   4.7 to 9.1 ps           6.6 to 8.5 ps
=======================================  ======================  ======================

The register files now arrive 1 to 68 ps after their flops' mean, where they
were 105 to 142 ps after it. Two pins are still at or just above their flops'
range: ``u_queue_ram_0`` has only leaf nets within 70 um, and the weight RAM's
read gate stayed on its leaf because its enable had -14 ps of setup before
repair.

Two side effects need watching. The band's mean arrival moved by 0.6 ps, just
past the trunk's 12 ps balancing window (``cts_trunk.tcl``), so the trunk added
one delay buffer on each branch and every clock pin is about 28 ps later; the
band-to-tile balance is unchanged. Six paths from the weight RAM's read data
into the class draw now miss by up to 5.6 ps before routing, because the
stage's setup repair ended at its 800-iteration bound with that logic less
sized. Routing, the hierarchy's clock check and sign-off have not yet been run
on this tree.
