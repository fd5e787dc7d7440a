# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_engine routed (run e12 with p20): partitions, macros, spine cells by unit and the clock trunk](runs/join_engine_routed.png)

**Status: not signed off.** Both levels are routed to GDS, and each passes its sign-off run in every mode with SIGNOFF PASS: the partition as run p20 (28 checks, four closure ECO rounds on p15) and the top as run e12 with p20 inside (29 checks, a closure ECO round on e9 and an SLVT swap of two slow drivers). The project's own scripts pass on the routed results (flat timing of both levels in every mode at SS and FF, scan shift, four-state and power-off simulations, utilisation, SLVT share, IR sum and clock skew), except for clock insertion delay: the late arrival over all `clk` flops is 745.3 ps against 600 ps. That miss stands in `signoff/pending`.

The flow of this commit builds a new clock tree at both levels. The partition has been routed with it and the top globally routed, and neither is closed. The partition's `clk` pin sits at the middle of its pin edge, and the partition builds its own tree with a branch for each channel between its store macros (`flow/partition/clock_tree.tcl`); routed as run p23, its sinks come 141.5 to 201.4 ps after the pin, against 170 to 250 ps for p20's tree. The top's trunk runs in even BUFx12f stages on M6 and M7 (`flow/engine/clock_tree.tcl`, `flow/engine/route_layers.tcl`); in run e14 on global-route parasitics it reaches the partition clock pins at 376.9 to 380.1 ps, against 433 to 444 ps routed in e12. Together that puts the latest sink at about 580 to 600 ps, against 745.3 ps (`runs/clock_tree.rst`). Neither level has had its closure rounds with the new tree. The figures in the table below are those of p20 and e12, built with the flow of commit 3a67fce and the commits it names, and one `make signoff` from a clean checkout has not been run.

## Targets

Figures come from the runs named (`runs/runs.rst`), at the commits given below. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty, on extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_tuples_per_cycle` | at least 3.95 | 4.0000 | bench `workload` |
| Partition setup at SS | 0 ps | met (+1.5 ps); p17 +9.3 ps, p16 -11.3 ps (9 endpoints), p15 -48.1 ps (39) | p20, p17, p16, p15 sign-off |
| Partition hold at FF | 0 ps | met (+6.2 ps, worst of all corners); p17 +10.2 ps, p16 -20.6 ps | p20, p17, p16 sign-off |
| Partition clock slew at TT | at most 60 ps | met (55.9 ps); p17 94.6 ps on 2 of 5,561 pins, p15 185.7 ps on 9 | p20, p17, p15 sign-off |
| Partition port skew | at most 50 ps | met (31.2 ps at SS) | p20 sign-off |
| Partition signal slew at SS | at most 320 ps | met (314.4 ps); p17 359 ps on 13 pins, p15 359 ps on 48 | p20, p17, p15 sign-off |
| Partition DRC, LVS, router markers | none | none | p20 sign-off |
| Partition gate-level bench, equivalence, RTL comparison | pass | pass | p20 sign-off |
| Partition IR drop | 0.8% share | 0.70% at 32.69 mW; p17 0.56% | p20, p17 sign-off |
| Top setup at SS | 0 ps | met (+7.0 ps, `m_axis_tready` to the `m_axis_tkeep` registers); e9 -0.9 ps on 4 endpoints, e8 -32.1 ps | e12 with p20 and with p17 sign-off |
| Top hold | 0 ps | met in every mode and corner (+4.4 ps worst, shift at FF); e9 -20.6 ps at SS on 36 station 0 to egress paths | e12 with p20 and with p17 sign-off |
| Flat timing of both levels | 0 ps | met in every mode at SS and FF: setup +7.0 ps at SS (off), hold +0.7 ps (shift at SS); with p17 inside, shift hold at SS was below zero by less than 0.05 ps | e12 with p20, `make flat-timing` |
| Top clock slew at TT | at most 60 ps | met (41.1 ps) | e12 with p20 sign-off |
| Top signal slew at SS | at most 320 ps | met (312.4 ps); e10 330 ps on 1 pin, e9 366 ps on `scan_out[4]` | e12 with p20 sign-off, e10, e9 |
| Top DRC, LVS, router markers | none | none | e12 with p20 sign-off |
| Clock insertion delay | at most 600 ps | 745.3 ps late arrival over all 57,466 `clk` sinks; 794.6 ps with p17 inside, e9 790.2 ps, e8 806.9 ps | e12 with p20 and with p17, `make check-clock` |
| Clock skew | at most 100 ps | met (89.4 ps); 135.4 ps with p17 inside, e8 150.5 ps | e12 with p20 and with p17, `make check-clock` |
| Static IR drop, VDD and VDD_JN | 3% at 1.25 x workload (2.4% at workload, top share 1.6%) | top 1.23% VDD, 1.58% VDD_JN, 1.24% VSS (e6: 3.27%, 3.34%, 3.62%); VDD_JN at a partition, top and own drop added, 1.82% to 2.27% | e12 with p20 sign-off, `make check-ir-sum` |
| Power-off acceptance | no unknown, joins match | pass (0 of 13,083 spine flops went unknown, 3 batches matched the reference after power-up) | e12 with p20 |
| Scan shift through every chain | pass | pass: 16 top chains (231,228 bits), 2 partition chains (22,372 bits) | e12 with p20 |
| Partition utilisation | 52% | 52.0% at placement, 56.5% routed | p15, p20 |
| Channels | at most 12 um | 12.000 um outer, 11.976 um inner | e12, `make check-utilisation` |
| SLVT share | at most 35% | 15.7% partition, 18.4% spine, 16.2% in all | e12 with p20, `make check-slvt` |
| Partition cells | about 24,000 (corrected plan) | 24,212 synthesised, 28,274 placed | p20 sign-off, `make check-slvt` |
| Spine cells | about 39,000 (corrected plan) | 40,221 synthesised, 52,638 placed | e12, `make check-slvt` |
| Macros | 48 | 48 (6 per partition) | p15 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | p20 sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | e12 with p20 sign-off |
| Line and branch coverage | 90% | partition 99.4% / 99.2%, top 99.8% / 99.7% | p20, e12 with p20 sign-off |

The cell counts are above the plan's estimates with `PROBE_QUEUE_DEPTH` at 8, the bottom of its range, so the planned sizes are corrected in `doc/specification.rst` (Sizes).

The partition figures are from run p20, four rounds of the closure ECO (`flow/scripts/eco.tcl`, settings in `flow/partition/eco.mk`) on p15, which was built from synthesis with the scripts of commit 57f7ff1. Rounds 1 and 2 (p17) ran with the equivalent scripts of commits 7e308c4 and c572745, and rounds 3 and 4 with the script of this commit except for comments, messages and the retry of a route that stops on an access point (`runs/join_partition_eco_reroute.rst`, `runs/join_partition_gate_copies.rst`, `runs/join_partition_eco_mend.rst`). The top figures are from run e12, which is e10 with two drivers swapped for their SLVT twins (`flow/engine/slew_swap.tcl`, no wire changed), and e10 is one round of the closure ECO on e9 (settings in `flow/engine/eco.mk`), which keeps the tree and every wire that it does not touch. e9 was built from synthesis with the scripts of commits 7fe117e and 4e71aef on p15's views for its tree, with its grid built again on the routed database by `flow/engine/grid_eco.tcl`. e12's GDS was merged with p20's, and it was signed off with p20's views (`runs/join_engine_top.rst`), as were the own scripts. `runs/signoff.csv` holds the records of the sign-off runs of p20 and of e12 with p20. CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at commit 178a3ff in 12 min 5 s (and at d93994b in 11 min 32 s); the commits after it change only records and this README.

## RTL freeze

The RTL is frozen at commit e827580 and has not changed since. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels, the self-checking testbench (ten runs, all passing, and from every random start on both netlists), mutants and coverage at both levels (both in CI), the k-induction proof of the directory update and its bypass, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions, each ending on a spine flop with a reset), both levels routed to GDS with no router marker, SIGNOFF PASS at both levels (p20, and e12 with p20 inside), the power-off acceptance simulation and the scan shift simulation of every chain on the routed netlists, clock skew and flat timing over both levels, and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input.

Open (figures in `signoff/pending`):
- Clock insertion delay over both levels: 745.3 ps late arrival over all 57,466 `clk` sinks against 600 ps, on p20 and e12. The new tree is routed at the partition (p23: 141.5 to 201.4 ps after the pin, spread 59.8 ps, against a budget of 170 and 40 ps) and globally routed at the top (e14: partition pins at about 380 ps, spine flops at 496 to 599 ps), which puts the whole insertion at about 580 to 600 ps before either level's closure. Three partition trees were routed (p21, p22, p23, `runs/clock_tree.rst`); what still limits the partition is the load of the band's two branch buffers and the gate copies' leaf stage, and at the top the spine's leaf trees, which come about 35 ps later on global routes than the tree stage's estimate that their delays were set against.
- Closure of both levels with the new tree: p23 has had no closure ECO round, and its timing, slew and the rounds in `flow/partition/eco.mk`, which were set for the old tree (round 1 splits leaf nets longer than 30 um), have to be run and read again. The top with p23 inside has not been routed.
- One `make signoff` from a clean checkout has not been run in one go. The stages of the last hand-off took about 2 h for the partition to its first GDS, 1 to 2.5 h for each of its four ECO rounds, over 2 h for the top to its first GDS and about 1.5 h for each of its two ECO stages, so one run of the whole chain is longer than eight hours as the flow stands. With the new tree the partition's detailed routing took 11 to 12 min instead of 76.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -k signoff` builds both levels to GDS, runs the sign-off command at each level and then the own scripts on the routed results. It takes hours. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the two closure ECO rounds on the routed partition, whose result is handed off), `engine-eco` (the closure ECO round on the routed top and the SLVT swap after it, whose result is signed off), `engine-bump-sources`, `partition-views`, `partition-clock-estimate` and `engine-clock-estimate` (late clk arrival after the tree, on placement parasitics), `partition-routed-image`, `engine-routed-image` (routed pictures with the cells coloured by unit and the clock trunk drawn over them), `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`. Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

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
