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
scan outputs in functional mode, the idle-VC rule that lets the local port
feed its output on every cycle, and the ejection entry written for every data
flit). `make` was run from a clean checkout of 3639bfa through both levels,
the timing ECO, the hand-off views, both sign-off runs and the project's checks
(`port_tile_route_12`, `tunja_rtr_route_10`, `runs/tunja_rtr_route_10.rst`):

- The tile passes sign-off (`SIGNOFF PASS port_tile`, 28 checks), with setup
  +21.1 ps and hold +2.9 ps.
- The top (die 105,328 um2) is not signed off (`SIGNOFF OPEN tunja_rtr`, 26
  checks passed, open: slack, clocks, electrical). It routes with no
  global-route overflow and no detailed-route violations and passes DRC, LVS,
  equivalence, `rtl`, IR, power, routing, the bench and the gate-level runs.
  It misses setup by 195.6 ps on 285 endpoints in the allocator's output
  arbiters, output setup by 71.9 ps, hold at FF by 3.3 ps on four endpoints,
  the slew limit on 95 pins and the port skew at SS (68.4 ps against 50 ps).
- The ECO's repair reached +3.1 ps on its own estimates and -195.6 ps after
  its route. The same endpoints of the routed top read -6.2 ps with placement
  estimates, because the band's routed wires carry up to two and a half times
  the estimated capacitance. Placement therefore does not size these paths
  for the wires that routing gives them, and that is the next fix.

## Targets

Each figure names the run that made it (`runs/runs.csv` and the records beside
it, a testbench run, or one of the project's checks) and the commit that holds
it.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile, setup at SS after routing (`signoff`) | 0 | +21.1 ps, output setup met | `port_tile_route_11`, 2fba578 |
| tile, hold at SS, TT and FF, both modes (`signoff`) | 0 | met, +2.9 ps at FF | `port_tile_route_11`, 2fba578 |
| tile, every sign-off check | SIGNOFF PASS | PASS, 28 checks (gate-level runs, DRC, LVS, equivalence, rtl, IR, power among them) | `port_tile_route_11`, 2fba578 |
| top, setup at SS after routing (`signoff`) | 0 | -195.6 ps (285 of 17,366 endpoints, the allocator's output arbiters), output setup -71.9 ps (60 of 1,391 outputs, `u_eject.show` into `local_out_flit`), after the ECO in the chain | `tunja_rtr_route_10`, 3639bfa |
| top, hold at SS, TT and FF (`signoff`) | 0 | met at SS and TT, -3.3 ps at FF on 4 endpoints (`local_in_flit` into the weight register file's read address) | `tunja_rtr_route_10`, 3639bfa |
| top, slew and capacitance (`signoff`) | within Liberty limits | 95 pins over slew at SS, 50 at TT, 45 at FF; capacitance met | `tunja_rtr_route_10`, 3639bfa |
| top, DRC, LVS by tracing, routing, grid, equivalence, `rtl`, gate-level runs (`signoff`) | clean | clean | `tunja_rtr_route_10`, 3639bfa |
| top, clock slew and port skew (`signoff`) | 60 ps at TT, 50 ps | 46.1 ps; port skew 68.4 ps at SS and 55.8 ps at TT, missed (22 of 2,621 port registers over) | `tunja_rtr_route_10`, 3639bfa |
| top, IR drop at the bumps (`signoff`) | 1.9% | 1.70% VDD, 1.44% VSS | `tunja_rtr_route_10`, 3639bfa |
| top, global routing | no overflow | 0, without `-allow_congestion` | `tunja_rtr_route_10`, 3639bfa |
| flat timing across the hierarchy | 0 | setup -195.6 ps at SS (677 endpoints, the top's own allocator paths; -144.7 ps through a tile pin), hold met at SS and FF (+2.9 ps) | `make flat-timing` on `tunja_rtr_route_10`, 3639bfa |
| port throughput, conflict-free permutation | at least 1.0 flit per cycle | 1.000 (2,000 of 2,000 at mesh east, seeds 1 to 7) | bench `test=permutation`, e1477f3 |
| head latency, pin to pin | at most 6 cycles | 6 | bench `test=zero_load`, e1477f3 |
| probe to weights | at most 12 cycles | 12 | bench `test=probe`, e1477f3 |
| coverage of the RTL | 90% of lines and branches | router 95.2% of 1,229 lines and 95.2% of 504 branches; tile 100% | `signoff --only coverage`, 36e2ec5 |
| mutants | every drawn mutant caught or set aside | router 30 of 30 (control 20 of 20), second draw 30 of 30 (control 19 of 20, the survivor a router tile's root clock-gate enable held high, which changes clock power alone); tile 30 of 30 (control 20 of 20) on both draws | `signoff run signoff/NAME.toml --only mutants` and the same with `--seed 2`, both levels, 36e2ec5 |
| top, die area | at most 107,300 um2 | 105,328 um2 | `tunja_rtr_route_10`, 3639bfa |
| tile size | about 22,000 cells | 15,718 routed (`VC_DEPTH` 6) | `port_tile_route_2` |
| top's own size | about 17,000 cells | 69,197 after the clock tree, 69,706 after the ECO | `tunja_rtr_route_10`, 3639bfa |
| tile utilization | 58% | 58.0% routed | `make shares` on `tunja_rtr_route_10`, 3639bfa |
| channels between tiles | at most 12 um | 9.98 to 10.03 um | `make shares` on `tunja_rtr_route_10`, 3639bfa |
| SLVT share | at most 35% of cells | tile 8.8%, top 7.1%, whole router 8.2% of 195,725 cells, routed | `make shares` on `tunja_rtr_route_10`, 3639bfa |
| flops behind clock gates | at least 92% | whole router 95.5% (52,465 of 54,964), routed | `make shares` on `tunja_rtr_route_10`, 3639bfa |
| insertion delay across the hierarchy | under 595 ps | clk 550.8 ps at SS (the estimate register file), 336.1 ps at FF; pclk 222.1 ps | `make clock-tree` on `tunja_rtr_route_10`, 3639bfa |
| skew across the hierarchy | 100 ps | between registers: clk 115.2 ps setup and 132.9 ps hold skew at SS (register files against injection-lane flops), missed, 78.6 and 88.5 ps at FF; pclk 24.3 ps at SS and 9.6 ps at FF. Counting clock gates' enable checks as well, clk reads 240.1 ps | `make clock-tree` on `tunja_rtr_route_10`, 3639bfa |
| static IR drop at 1.25x full load | 3% (1.9% top, 0.5% tile) | both levels pass `signoff ir` at the bump positions; `make ir` at 1.25x full load gives an estimated 3.07% VDD in the top and 3.44% in all, missed; the tile's own 0.37% passes | `make ir` on `tunja_rtr_route_10`, 3639bfa |
| idle and 25% power against full load | at most 15% and 40% | 14.1%, met, and 63.0%, missed (routed levels, extracted wires; full load 79.8 mW, 8.4 mW of it register-file estimates) | `make power` on `tunja_rtr_route_10`, 3639bfa |
| queue macros enabled in idle | under 1% of cycles | 0 of 21,740 cycles | `make queue-idle` on `tunja_rtr_route_10`, 3639bfa |
| scan chains | 4 a tile, 4 `clk` and 1 `pclk` in the top | all 37 traced and shifted in the routed netlists (78,569 bits compared in the top), both levels pass | `make scan-sim-tile`, `make scan-sim-top` on `tunja_rtr_route_10`, 3639bfa |
| control outputs after reset, four-state | none unknown | none unknown in 598 cycles | `make xcheck` on 3639bfa |

Open items stand in `signoff/pending`, each with its best figure and cause.
Closed: the tile's sign-off, the bench at both levels with its coverage and
mutants, the top's routing, DRC, LVS, equivalence, `rtl`, gate-level runs and
IR at the bumps, global routing without overflow, the insertion delay, the
pclk skew, flat hold, the floorplan targets and scan insertion. Open: the
top's setup, hold and slew after routing, its port skew, the clk skew across
the hierarchy, flat setup, the allocator's 50 ps margin at placement, the IR
drop at 1.25 times full load (an estimate) and the partial-load power ratio,
which rests on a full load of 0.549 flits a port a cycle.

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
