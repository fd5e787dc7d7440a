# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_partition routed (run p15)](runs/join_partition_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have a complete sign-off run in every mode. The partition (run p15, one clock gate copy for each cluster of gated registers, no ECO) passes 24 checks, DRC, LVS, hold and port skew among them, and misses setup (-48.1 ps), clock slew on 9 pins, signal slew on 48 pins and its IR share (0.819% against 0.8%). The top (run e8, with p15 inside) passes 25 checks, IR drop, clock slew, DRC, LVS, routing, equivalence, crossings and the gate-level bench from every start among them, and misses setup (-32.1 ps) and hold (-10.8 ps) on a few station paths, signal slew on 7 pins and 13 register next states in the RTL comparison. Every miss is listed in `signoff/pending`.

## Targets

Figures come from the runs named (`runs/runs.rst`), at the commits given below. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty, on extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_tuples_per_cycle` | at least 3.95 | 4.0000 | bench `workload` |
| Partition setup at SS | 0 ps | -48.1 ps (39 endpoints); p14 -42.6 ps (33) | p15, p14 sign-off |
| Partition hold at FF | 0 ps | +3.8 ps | p15 sign-off |
| Partition clock slew at TT | at most 60 ps | 185.7 ps on 9 of 5,561 pins; p11 305 ps on 284 | p15, p11 sign-off |
| Partition port skew | at most 50 ps | 37 ps; p14 92.5 ps | p15, p14 sign-off |
| Partition signal slew at SS | at most 320 ps | 359 ps on 48 pins | p15 sign-off |
| Partition DRC, LVS, router markers | none | none | p15 sign-off |
| Partition gate-level bench, equivalence, RTL comparison | pass | pass | p15 sign-off |
| Partition IR drop | 0.8% share | 0.819% at 32.6 mW; p14 0.56% at 31.8 mW | p15, p14 sign-off |
| Top setup at SS | 0 ps | -32.1 ps on 14 endpoints in func and off (clk reset synchroniser to station 2's result buffer); e6 -816 ps | e8 sign-off |
| Top hold at FF | 0 ps | -10.8 ps on 46 station and egress paths in every mode; e6 met | e8 sign-off |
| Flat timing of both levels | 0 ps | func setup -48.1 ps (the partition's own path), off setup -32.1 ps, hold -10.8 ps at FF in every mode; shift setup met | e8 with p15, `make flat-timing` |
| Top clock slew at TT | at most 60 ps | met; e6 75.3 ps on 2 pins | e8 sign-off |
| Top signal slew at SS | at most 320 ps | 375 ps on 7 pins (worst `scan_out[7]`); e6 470 ps on 232 | e8 sign-off |
| Top DRC, LVS, router markers | none | none | e8 sign-off |
| Clock insertion delay | at most 600 ps | 806.9 ps late arrival over all 57,454 `clk` sinks; e6 870.1 ps | e8 with p15, `make check-clock` |
| Clock skew | at most 100 ps | 150.5 ps (603.1 to 753.5 ps); e6 206.1 ps | e8 with p15, `make check-clock` |
| Static IR drop, VDD and VDD_JN | 3% at 1.25 x workload (2.4% at workload, top share 1.6%) | top 1.32% VDD, 1.57% VDD_JN, 1.24% VSS at 292.7 mW (e6: 3.27%, 3.34%, 3.62%); VDD_JN at a partition, top and own drop added, 1.94% to 2.39% | e8 sign-off, `make check-ir-sum` |
| Power-off acceptance | no unknown, joins match | pass (0 of 13,071 spine flops unknown) | e8 with p15 |
| Scan shift through every chain | pass | pass: 16 top chains (231,180 bits), 2 partition chains (22,372 bits) | e8 with p15 |
| Partition utilisation | 52% | 52.0% at placement, 56.1% routed | p15 |
| Channels | at most 12 um | 12.000 um outer, 11.976 um inner | e8 |
| SLVT share | at most 35% | 15.8% partition, 18.8% spine, 16.4% in all | e8 with p15, `make check-slvt` |
| Partition cells | about 24,000 (corrected plan) | 24,212 synthesised, 27,718 placed | p15 sign-off |
| Spine cells | about 39,000 (corrected plan) | 41,333 synthesised, 51,295 placed | e8 sign-off |
| Macros | 48 | 48 (6 per partition) | p15 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | p15 sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | e8 sign-off |
| Line and branch coverage | 90% | partition 99.4% / 99.2%, top 99.8% / 99.7% | p15, e8 sign-off |

The cell counts are above the plan's estimates with `PROBE_QUEUE_DEPTH` at 8, the bottom of its range, so the planned sizes are corrected in `doc/specification.rst` (Sizes).

The partition figures are from run p15, built from synthesis with the scripts of commit 57f7ff1 (`runs/join_partition_gate_copies.rst`). The top figures are from run e8, built with the scripts of commit 8e0af45 on p14's views for its tree, with its grid built again on the routed database by `flow/engine/grid_eco.tcl` and signed off with the constraints of commit 13e71f5 on p15's views and GDS (`runs/join_engine_top.rst`). `runs/signoff.csv` holds the records of the sign-off runs of p15 and e8. CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at commit 13e71f5 in 12 min 23 s and at commit e07d411 in 12 min 18 s; the commits after it change only this README.

## RTL freeze

The RTL is frozen at commit e827580 and has not changed since. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels, the self-checking testbench (ten runs, all passing, and from every random start on both netlists), mutants and coverage at both levels (both in CI), the k-induction proof of the directory update and its bypass, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions, each ending on a spine flop with a reset), both levels routed to GDS with no router marker and a complete sign-off run, DRC and LVS at the partition, the top's IR drop, clock slew and constraint checks, the power-off acceptance simulation and the scan shift simulation of every chain on the routed netlists, and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input.

Open (figures in `signoff/pending`):
- Partition setup, -48.1 ps on 39 endpoints (p15). The worst path carries a 140 ps hold buffer and a launch leaf 67 ps late. The closure ECO (`flow/scripts/eco.tcl`, `make partition-eco`) repairs such paths against the extracted layout, but on p15 its detailed routing stopped twice with DRT-1231 on untouched pins, so it is out of the hand-off (`runs/join_partition_gate_copies.rst`).
- Partition clock slew on one walker leaf (9 pins), signal slew on 48 ingress pins, and its IR drop, 0.819% against its 0.8% share at 32.6 mW.
- Top setup -32.1 ps on 14 paths from the clk reset synchroniser to station 2's result buffer, hold -10.8 ps at FF on 46 result-buffer and merge paths, signal slew on 7 pins (`scan_out[7]` at 375 ps) and no port buffer on `scan_clk`.
- The top's RTL comparison: 13 register next states differ where synthesis merged equal dispatch and merge registers that `flow/engine/keep_registers.tcl` does not split. Every output matches.
- Clock insertion delay and skew: the partitions' own trees take about 250 ps against the plan's 180 ps, and the top reaches their pins in about 470 ps, so flat over both levels the sinks spread from 603 to 754 ps (807 ps late arrival, 150.5 ps skew).
- The top's `levels` check follows the partition's run.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -k signoff` builds both levels to GDS, runs the sign-off command at each level and then the own scripts on the routed results. It takes hours. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the closure ECO, outside the hand-off), `engine-bump-sources`, `partition-views`, `partition-routed-image`, `engine-routed-image`, `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`. Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | `partition/`, `spine/`, `common/` (wrappers, package), `macro_models/` (behavioural models of the two macros) |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator, queueing model |
| `tests/` | generated stream cases, the four-state, power-off and scan shift simulations |
| `formal/` | directory update proof |
| `flow/` | ORFS settings and Tcl hooks of both levels, constraints, UPF, own layout checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and layout pictures |
