# Tunja-RTR

Tunja-RTR is a nine-port router for the 2D fabric of a wafer-scale AI training
processor. It has a mesh link and an express link on each side and a local port
to its compute cluster. Links carry 144-bit flits on six virtual channels with
per-VC credits, and a load balancer steers each new local packet among four
path classes by the round trips that its probes measure. It is built in ASAP7
at 1.0 GHz as eight hard port tiles (`port_tile`) and a top (`tunja_rtr`) with
the crossbar, the allocator, the injection and ejection port, the load balancer
and the APB registers.

![Routed port tile](runs/port_tile_final.png)

![Routed top](runs/tunja_rtr_final.png)

The design is not signed off. Both levels were routed to GDS with scan chains
and had a complete `signoff` run on the RTL frozen at 3b1c7f9: the tile
(`port_tile_route_3`) failed only on setup slack, and the top
(`tunja_rtr_route_4`, die 457.2 x 228.7 um) ended SIGNOFF OPEN with slack,
electrical and levels open. The table below gives those figures.

The RTL has since changed after the freeze, each change with its reason: the
allocator's cycle (-167.8 ps at placement), the escape VC over express links
(DR-34), same-column detours (DR-24), the load balancer's weights and draw
(DR-22, DR-28), APB read-back (DR-23), the probe start (DR-27), the tile's input
gate (-21.0 ps) and the tiles' scan outputs in functional mode. A review of the
changed specification found one high fault (DR-43, a starved VC), now fixed. The
changed top places at -5.4 ps (`tunja_rtr_place_10`, against -133.3 ps for the
frozen RTL on the same flow). After its clock tree (`tunja_rtr_cts_6`, -18.2 ps)
its global routing ends without overflow and without `-allow_congestion`, and
repair on the global routes runs (`tunja_rtr_route_5`, not finished). The changed design has not been routed or signed off yet, and
the bench's permutation run misses by 1 to 3 flits in 2,000 at the local port's
output (`signoff/pending`). `make signoff` has not been run to its end from a
clean checkout.

## Targets

Each figure names the run that made it (`runs/runs.csv` and the records beside
it, a testbench run, or one of the project's checks) and the commit that holds
it.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile, setup at SS after routing (`signoff`) | 0 | -21.0 ps (7 endpoints), output setup -15.6 ps (101 outputs) | `port_tile_route_3`, 5bbb31f |
| tile, hold at SS, TT and FF, both modes (`signoff`) | 0 | met | `port_tile_route_3`, 5bbb31f |
| tile, routing, DRC, LVS by tracing, equivalence, gate-level runs | clean | clean | `port_tile_route_3`, 5bbb31f |
| top, setup at SS after routing (`signoff`) | 0 | -332.8 ps (1,003 endpoints, allocator's cycle), output setup -444.1 ps | `tunja_rtr_route_4`, 9b725b2 |
| top, hold at SS, TT and FF (`signoff`) | 0 | -5.6 ps at SS (1 endpoint), -10.9 ps at FF (58) | `tunja_rtr_route_4`, 9b725b2 |
| top, slew and capacitance (`signoff`) | within Liberty limits | 862 pins over slew, 21 over capacitance at SS | `tunja_rtr_route_4`, 9b725b2 |
| top, DRC, LVS by tracing, routing, grid, IR, equivalence, gate-level runs (`signoff`) | clean | clean | `tunja_rtr_route_4`, 9b725b2 |
| top, global routing | no overflow | 134 tracks at the south link pins and the clock pin, taken by the detailed router (0 violations) | `tunja_rtr_route_4`, 9b725b2 |
| flat timing across the hierarchy | 0 | setup -491.5 ps at SS, hold -10.3 ps at SS and -23.2 ps at FF | `make flat-timing` on `tunja_rtr_route_4`, 9b725b2 |
| port throughput, conflict-free permutation | at least 1.0 flit per cycle | 1.000 | bench `test=permutation`, a0bd134 |
| head latency, pin to pin | at most 6 cycles | 6 | bench `test=zero_load`, 3b1c7f9 |
| probe to weights | at most 12 cycles | 12 | bench `test=probe`, 3b1c7f9 |
| coverage of the RTL | 90% of lines and branches | 100% of 1,088 lines and 437 branches | `signoff --only coverage`, 3b1c7f9 |
| tile size | about 22,000 cells | 15,718 routed (`VC_DEPTH` 6) | `port_tile_route_2` |
| top's own size | about 17,000 cells | 63,405 after the clock tree | `tunja_rtr_cts_1` |
| tile utilization | 58% | 58.3% routed | `make shares` on `tunja_rtr_route_4`, 9b725b2 |
| channels between tiles | at most 12 um | 10.0 um | `make check-floorplan`, e46334c |
| SLVT share | at most 35% of cells | tile 10.0%, top 9.9%, whole router 10.0% of 192,654 cells, routed | `make shares` on `tunja_rtr_route_4`, 9b725b2 |
| flops behind clock gates | at least 92% | whole router 95.4% (tile 97.5%, top's own 81.2%), routed | `make shares` on `tunja_rtr_route_4`, 9b725b2 |
| insertion delay across the hierarchy | under 595 ps | 762.6 ps at SS, 434.1 ps at FF | `make clock-tree` on `tunja_rtr_route_4`, 9b725b2 |
| skew across the hierarchy | 100 ps | clk 271.1 ps setup skew at SS (150.5 ps at FF), pclk 111.3 ps | `make clock-tree` on `tunja_rtr_route_4`, 9b725b2 |
| static IR drop at 1.25x full load | 3% (1.9% top, 0.5% tile) | both levels pass `signoff ir` at the bump positions; `make ir` at 1.25x full load gives an estimated 2.97% in the top and 3.37% in all, missed | `port_tile_route_3`, `tunja_rtr_route_4` |
| idle and 25% power against full load | at most 15% and 40% | 19.3% and 63.3%, missed (routed levels, extracted wires) | `make power` on `tunja_rtr_route_4`, 9b725b2 |
| queue macros enabled in idle | under 1% of cycles | 0 of 21,680 cycles | `make queue-idle`, 6ca4b7a |
| scan chains | 4 a tile, 4 `clk` and 1 `pclk` in the top | all 37 traced and shifted in the routed netlists, both levels pass | `make scan-sim-tile`, `make scan-sim-top` on `tunja_rtr_route_4`, 9b725b2 |

Open items stand in `signoff/pending`. What is closed: the bench, its coverage
and mutants at both levels, both levels' layout checks (DRC, LVS by tracing,
routing, grid, signoff's IR and power, equivalence, gate-level runs), scan insertion and shifting,
the SLVT and clock-gating shares, tile utilization and the floorplan targets.
What is open: the tile's last 21 ps of setup; the top's setup (the allocator's
cycle), output setup, hold, slew and capacitance after routing; the insertion
delay and skew across the hierarchy; flat timing; the IR drop at 1.25 times
full load (an estimate); and the power ratios.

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
| `make top-place`, `top-cts`, `top-route`, `top-final` | the top on the tile's views |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, and the checks below |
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
