# Tunja-RTR

Tunja-RTR is a nine-port router for the 2D fabric of a wafer-scale AI training
processor. It has a mesh link and an express link on each side and a local port
to its compute cluster. Links carry 144-bit flits on six virtual channels with
per-VC credits, and a load balancer steers each new local packet among four
path classes by the round trips that its probes measure. It is built in ASAP7
at 1.0 GHz as eight hard port tiles (`port_tile`) and a top (`tunja_rtr`) with
the crossbar, the allocator, the injection and ejection port, the load balancer
and the APB registers.

![Routed top](runs/tunja_rtr_final.png)

The tile is signed off and the top is not. The RTL changed after the freeze at
3b1c7f9, each change with its reason (allocator cycle, escape VC over express
links, detours, load balancer and APB read-back findings, tile input gates,
scan outputs in functional mode, and the idle-VC rule that lets the local port
feed its output on every cycle). `make signoff` was run from a clean checkout
of 2fba578 (`port_tile_route_11`, `tunja_rtr_route_8`):

- The tile passes sign-off (`SIGNOFF PASS port_tile`, 28 checks), with setup
  +21.1 ps and hold +2.9 ps.
- The top (die 105,328 um2) routes with no global-route overflow and no
  detailed-route violations and passes 26 checks, DRC, LVS, equivalence, IR,
  power, clocks, levels and the gate-level runs among them. It misses setup by
  130.7 ps, output setup by 117.2 ps, hold at FF by 11.5 ps and the slew limit
  on 406 pins, because the chain of that run has no repair after routing. Its
  `rtl` check fails on 489 registers, which synthesis had merged with equal
  registers (an arbiter's last grant and the choice kept beside it, for
  example). The top's synthesis now keeps every RTL register until flop
  mapping and then sweeps the unread ones, and `rtl` passes on the synthesized
  top of cb3172a (`runs/tunja_rtr_rtl_check_1.rst`).
- The timing ECO after routing (`make top-eco`, now in the chain) took the
  routed top of `tunja_rtr_route_8` to setup -107.4 ps, output setup -92.3 ps,
  hold -0.9 ps at FF on one endpoint and 335 slew misses, routed clean
  (`tunja_rtr_eco_4`); it has not yet run inside a complete `make signoff`.
- The input ports' slew misses come from global routing, which gives M7 no
  capacity over the tiles, so the port nets go round them on M2 to M6
  (`tunja_rtr_route_check_5` to `_9`).

## Targets

Each figure names the run that made it (`runs/runs.csv` and the records beside
it, a testbench run, or one of the project's checks) and the commit that holds
it.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile, setup at SS after routing (`signoff`) | 0 | +21.1 ps, output setup met | `port_tile_route_11`, 2fba578 |
| tile, hold at SS, TT and FF, both modes (`signoff`) | 0 | met, +2.9 ps at FF | `port_tile_route_11`, 2fba578 |
| tile, every sign-off check | SIGNOFF PASS | PASS, 28 checks (gate-level runs, DRC, LVS, equivalence, rtl, IR, power among them) | `port_tile_route_11`, 2fba578 |
| top, setup at SS after routing (`signoff`) | 0 | -130.7 ps (614 endpoints), output setup -117.2 ps (89 outputs); -107.4 ps and -92.3 ps after the ECO | `tunja_rtr_route_8`, 2fba578; `tunja_rtr_eco_4`, 2a8bb88 |
| top, hold at SS, TT and FF (`signoff`) | 0 | met at SS and TT, -11.5 ps at FF (41 endpoints, express west input feed-through); -0.9 ps at FF on one endpoint after the ECO | `tunja_rtr_route_8`, 2fba578; `tunja_rtr_eco_4`, 2a8bb88 |
| top, slew and capacitance (`signoff`) | within Liberty limits | 406 pins over slew at SS (335 after the ECO), capacitance met | `tunja_rtr_route_8`, 2fba578; `tunja_rtr_eco_4` |
| top, DRC, LVS by tracing, routing, grid, equivalence, gate-level runs (`signoff`) | clean | clean; `rtl` fails on 489 merged registers, and passes on the synthesized top of cb3172a (`tunja_rtr_rtl_check_3`) | `tunja_rtr_route_8`, 2fba578 |
| top, clock slew and port skew (`signoff`) | 60 ps at TT, 50 ps | 48.7 ps, 31.6 ps | `tunja_rtr_route_8`, 2fba578 |
| top, IR drop at the bumps (`signoff`) | 1.9% | 1.06% VDD, 1.19% VSS | `tunja_rtr_route_8`, 2fba578 |
| top, global routing | no overflow | 0, without `-allow_congestion` | `tunja_rtr_route_8`, 2fba578 |
| flat timing across the hierarchy | 0 | setup -175.0 ps at SS (a port into the south express tile's credit register, then `local_out_ready` into the ejection buffer's clock gates), hold met at SS and -2.7 ps at FF on 2 endpoints, with nothing repaired after routing | `make flat-timing` on `tunja_rtr_route_8`, 2fba578 |
| port throughput, conflict-free permutation | at least 1.0 flit per cycle | 1.000 (2,000 of 2,000 at mesh east, seeds 1 to 7) | bench `test=permutation`, e1477f3 |
| head latency, pin to pin | at most 6 cycles | 6 | bench `test=zero_load`, e1477f3 |
| probe to weights | at most 12 cycles | 12 | bench `test=probe`, e1477f3 |
| coverage of the RTL | 90% of lines and branches | router 95.2% of 1,229 lines and 95.2% of 504 branches; tile 100% | `signoff --only coverage`, 36e2ec5 |
| mutants | every drawn mutant caught or set aside | router 30 of 30 (control 20 of 20), second draw 30 of 30 (control 19 of 20, the survivor a router tile's root clock-gate enable held high, which changes clock power alone); tile 30 of 30 (control 20 of 20) on both draws | `signoff run signoff/NAME.toml --only mutants` and the same with `--seed 2`, both levels, 36e2ec5 |
| top, die area | at most 107,300 um2 | 105,328 um2 | `tunja_rtr_route_8`, 2fba578 |
| tile size | about 22,000 cells | 15,718 routed (`VC_DEPTH` 6) | `port_tile_route_2` |
| top's own size | about 17,000 cells | 63,405 after the clock tree | `tunja_rtr_cts_1` |
| tile utilization | 58% | 58.1% routed | `make shares` on `tunja_rtr_route_7`, 704ef99 |
| channels between tiles | at most 12 um | 9.98 to 10.03 um | `make shares` on `tunja_rtr_route_7`, 704ef99 |
| SLVT share | at most 35% of cells | tile 8.7%, top 6.1%, whole router 7.8% of 196,881 cells, routed | `make shares` on `tunja_rtr_route_7`, 704ef99 |
| flops behind clock gates | at least 92% | whole router 95.5% (52,521 of 54,978), routed | `make shares` on `tunja_rtr_route_7`, 704ef99 |
| insertion delay across the hierarchy | under 595 ps | clk 548.9 ps at SS (a queue register file), 321.1 ps at FF; pclk 323.9 ps | `make clock-tree` on `tunja_rtr_route_8`, 2fba578, with the scripts of c023973 |
| skew across the hierarchy | 100 ps | between registers: clk 161.8 ps setup skew at SS (queue register file against an injection-lane flop), missed, 89.3 ps at FF; pclk 20.9 ps at SS and 8.1 ps at FF. Counting clock gates' enable checks as well, clk reads 207.1 ps | `make clock-tree` on `tunja_rtr_route_8`, 2fba578, with the scripts of c023973 |
| static IR drop at 1.25x full load | 3% (1.9% top, 0.5% tile) | both levels pass `signoff ir` at the bump positions; `make ir` at 1.25x full load gives an estimated 2.97% in the top and 3.37% in all, missed | `port_tile_route_3`, `tunja_rtr_route_4` |
| idle and 25% power against full load | at most 15% and 40% | 13.8%, met, and 62.2%, missed (routed levels, extracted wires) | `make power` on `tunja_rtr_route_7`, 704ef99 |
| queue macros enabled in idle | under 1% of cycles | 0 of 21,680 cycles | `make queue-idle`, 6ca4b7a |
| scan chains | 4 a tile, 4 `clk` and 1 `pclk` in the top | all 37 traced and shifted in the routed netlists, both levels pass | `make scan-sim-tile`, `make scan-sim-top` on `tunja_rtr_route_7`, 704ef99 |

Open items stand in `signoff/pending`, each with its best figure and cause.
Closed: the tile's sign-off, the bench at both levels with its coverage and
mutants, the top's routing, DRC, LVS, equivalence, gate-level runs, clock
checks and IR at the bumps, global routing without overflow, the insertion
delay, the floorplan targets and scan insertion. Open: the top's
setup, hold and slew after routing (the ECO stage is in the chain but not yet
through a complete `make signoff`), its `rtl` check, the clk and pclk skew across the hierarchy, flat timing, the allocator's
50 ps margin at placement, the IR drop at 1.25 times full load (an estimate)
and the two power ratios, which rest on a full load of 0.549 flits a port a
cycle.

## RTL freeze

The RTL is frozen at commit 3b1c7f9. A later RTL change needs a reason from a
report, a review or a failing test, and names it in its commit message.

## Using the repository

You need the tools installed on the build machine: `signoff` (the project's
sign-off command, which judges every level), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout, and for
`make model` the Debian package `rumur`. `build/` holds every build product.
Each flow stage is redone only when the content of its inputs changes.

| command | what it does |
|---|---|
| `.ci/run` | the checks of every landing: bench, coverage, mutants, the reset check, both levels to placement, floorplan and scan |
| `make bench` | the testbench on the RTL through `signoff` (twelve runs) |
| `make verify` | the testbench with mutants and coverage |
| `make xcheck` | a four-state Icarus run in which no control output may be unknown after reset |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-final`, `tile-abstract` | the tile through each stage, then its LEF and Liberty for each corner |
| `make top-place`, `top-cts`, `top-route`, `top-eco`, `top-final` | the top on the tile's views, repaired on its extracted wires after routing (`top-eco`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the checks below |
| `make views`, `make views-selftest` | the hand-off folder `build/views/` (GDS, netlists, LEF, Liberty, SPEF, SDC, manifest), each view read back by the tool that consumes it |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make scan-sim-tile`, `make scan-sim-top` | every scan chain traced in the routed netlist and shifted in Icarus |
| `make flat-timing`, `make clock-tree`, `make shares` | flat timing of both levels at SS and FF, skew and insertion delay across the hierarchy, SLVT, gated flops, utilization and channels |
| `make power`, `make queue-idle` | standard-cell power at TT for the idle, 25% and full-load runs, and queue-macro enables in the idle run |
| `make ir` | IR-drop maps at 1.25 times full load from the bumps, with the register files' figures marked as estimates |
| `make model` | the Murphi models of the link protocol and the allocator, and the reference model's self-test |

Each of the project's checks has a `-selftest` target that feeds it a bad input
and passes only if the check fails on it.

## Documents

- `doc/plan.rst`, the specification: function, pipeline, clocks, floorplan and
  the derivation of the main sizes and budgets.
- `doc/interface.rst`, the ports, registers, scan chains and the outcome where
  requests meet.
- `doc/design_review.rst`, the review findings and what covers each.
- `doc/integration.rst`, notes for placing the router on a die.
- `tb/README.rst`, the testbench runs and what each checks.
- `model/README.rst`, the protocol models and the reference model.
- `runs/`, the run table and a record of each run that decided something.
