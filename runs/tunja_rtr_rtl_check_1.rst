Top, RTL check on merged registers
==================================

Sign-off's ``rtl`` check failed on the routed top of ``tunja_rtr_route_7`` and
``tunja_rtr_route_8``. Both runs listed the same group of registers as having no
partner, although the register names printed in the two lists are equal::

  fail registers: 489 of 6966 registers' next states differ from the RTL: grant_escape[0], ...
  note: 188 registers of the RTL have no partner: u_inject.u_draw.product_sum[2], ...
  note: 133 registers of the final netlist have no partner: u_alloc.g_input[0].u_input.g_local.u_arbiter.first_after[0], ...
  note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Cause
-----

Synthesis merged registers that have the same next state. Each input stage of
the allocator keeps ``last_choice``, which loads the same grant as its
arbiter's ``last_grant`` under the same reset, and ``opt_merge`` kept one flop
for both (52 bits, eight link inputs and the local input). The netlist then has
no ``last_choice`` flops, and the arbiters' ``last_grant`` flops stand for two
RTL registers each. The check left both names without a partner, and the
difference spread through the allocator to the switch arbiters, the grants and
the stored routes. The three lowest bits of the class draw's ``product_sum``
are read only through a carry that is always 0, so synthesis removed them too.

The earlier finding of ``tunja_rtr_route_8``, that the early array mapping of
771f4d7 caused the failure, is wrong. The route_7 run, whose netlist was
synthesized before 771f4d7, lists the same unpartnered arbiter registers.

Fix
---

The top's synthesis keeps every register from merging (``FLOW_KEEP_REGISTERS``
in the top's configuration, ``setattr -set keep`` on the flops in
``flow/common/synth.tcl`` after the arrays are mapped). In e2e061e the
attribute stayed on to the end, so 21 flops that nothing reads stayed in the
netlist too: bits 130 to 132 of the injection lanes' entries and the three low
bits of the class draw's sum. cb3172a takes the attribute off once the flops
are mapped to cells, which ``opt_merge`` does not merge, and the unread flops
are swept. The tile does not set the variable, and its netlist is unchanged.

The check was run (``tunja_rtr_rtl_check_1`` to ``_3``) on the synthesized top
alone, with a copy of ``signoff/tunja_rtr.toml`` whose ``files.synth`` and
``files.odb`` name the synthesis outputs (``1_2_yosys.v``, ``1_synth.odb``), by
``signoff run --only rtl``. The database before the fix is the synthesis of the
clean-checkout build of 2fba578.

===========================  ====================  ==================  ==================
figure                       2fba578               e2e061e             cb3172a
===========================  ====================  ==================  ==================
``rtl`` check                FAIL, 4 of 6 items    PASS, 6 of 6 items  PASS, 6 of 6 items
registers that differ        489 of 6,966          0                   0
registers without a partner  188 RTL, 133 netlist  0                   0
flops in the netlist         7,032                 7,105               7,084
unread flops                 0                     21                  0
synthesized cell area        32,084.3 um2          32,095.3 um2        32,078.8 um2
check time                   265 s                 106 s               105 s
===========================  ====================  ==================  ==================

The routed top of ``tunja_rtr_route_9`` was built from e2e061e, so it carries
the 21 unread flops. The synthesized database has no scan, so the scan ports
were not compared here.
