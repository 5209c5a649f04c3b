# Tunja-RTR

Tunja-RTR is a nine-port router for the 2D fabric of a wafer-scale AI training
processor. It has a mesh link and an express link on each side and a local port
to its compute cluster. Links carry 144-bit flits on six virtual channels with
per-VC credits, and a load balancer steers each new local packet among four
path classes by the round trips that its probes measure. It is built in ASAP7
at 1.0 GHz as eight hard port tiles (`port_tile`) and a top (`tunja_rtr`) with
the crossbar, the allocator, the injection and ejection port, the load balancer
and the APB registers.

![Top level after global placement](runs/tunja_rtr_place.png)

The design is not signed off. It has been taken through global placement at both
levels. Clock trees, routing, GDS and `signoff` runs of the whole flow are the
next stage.

## Targets

Each figure names the run that made it (`runs/runs.csv` and the records beside
it, or a testbench run) and the commit that holds it.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, tile, placed WNS at SS | within 50 ps of 1.0 GHz | -2.5 ps (TNS -9.8 ps) | `port_tile_place_3`, fde7278 |
| clock, top, placed WNS at SS | within 50 ps of 1.0 GHz | -5.0 ps (TNS -90.7 ps), hold +13.5 ps | `tunja_rtr_place_4`, 346991e |
| crossbar into the tiles, placed, SS | positive | +209.8 ps | `tunja_rtr_place_4`, 346991e |
| port throughput, conflict-free permutation | at least 1.0 flit per cycle | 0.997, missed (local port into mesh east) | bench `test=permutation`, df8ceea |
| head latency, pin to pin | at most 6 cycles | 6 (5 from a link) | bench `test=zero_load`, df8ceea |
| probe to weights | at most 12 cycles | 12 | bench `test=probe`, df8ceea |
| tile size | about 22,000 cells | 13,808 placed (`VC_DEPTH` 6, the largest accepted) | `port_tile_place_3`, fde7278 |
| top's own size | about 17,000 cells | 58,167 placed (49,474 at synthesis) | `tunja_rtr_place_4`, 346991e |
| tile utilization | 58% | 56.6% with scan flops (48.6% as placed) | `make check-floorplan`, b234be4 |
| channels between tiles | at most 12 um | 10.0 um | `make check-floorplan`, b234be4 |
| SLVT share | at most 35% of cells | tile 6.8%, top 12.4%, whole router 8.7% | `port_tile_place_3`, `tunja_rtr_place_4` |
| flops behind clock gates | at least 92% | tile 97.5%, top's own 81.2%, whole router 95.4% | `port_tile_place_3`, `tunja_rtr_place_4` |
| skew and insertion delay | 100 ps, under 595 ps | not measured: no clock tree yet | |
| static IR drop at 1.25x full load | 3% (1.9% top, 0.5% tile) | not measured: no routed database yet | |
| idle and 25% power against full load | at most 15% and 40% | not measured | |
| queue macros enabled in idle | under 1% of cycles | not measured | |

Open items stand in `signoff/pending`. The permutation run reaches 0.997 flit
per cycle, short of 1.0 at the port fed by the local port. The mutant draw of
the sign-off command is caught 30 of 30 over all modules and 20 of 20 in
control logic. A second draw (`--seed 2`) caught 25 of 30, one short of the
bar, and its survivors are listed in `tb/README.rst`.

## Using the repository

You need the tools installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog and KLayout, and for `make model` the Debian package `rumur`.
`build/` holds every build product.

| command | what it does |
|---|---|
| `.ci/run` | the checks of every landing, in about 35 minutes on 15 cores |
| `make bench` | the testbench on the RTL through `signoff` (twelve runs) |
| `make verify` | the testbench with mutants and coverage |
| `make tile-place`, `make tile-abstract` | the tile to global placement, and its LEF and Liberty |
| `make top-place` | the top to global placement on the tile's views |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make model` | the Murphi models of the link protocol and the allocator, and the reference model's self-test |
| `signoff run signoff/NAME.toml --early build/flow/NAME/place.odb` | constraints and taps of a placed level |

## Documents

- `doc/plan.rst`, the specification: function, pipeline, clocks, floorplan and
  the derivation of the main sizes and budgets.
- `doc/interface.rst`, the ports, registers and the outcome where requests meet.
- `doc/design_review.rst`, the review findings and what covers each.
- `doc/integration.rst`, notes for placing the router on a die.
- `tb/README.rst`, the testbench runs and what each checks.
- `model/README.rst`, the protocol models and the reference model.
- `runs/`, the run table and a record of each run that decided something.
