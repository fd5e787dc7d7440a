# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_engine routed (run e12 with p20): partitions, macros, spine cells by unit and the clock trunk](runs/join_engine_routed.png)

**Status: not signed off.** Both levels are routed to GDS, and each passes its sign-off run in every mode with SIGNOFF PASS: the partition as run p20 (28 checks, four closure ECO rounds on p15) and the top as run e12 with p20 inside (29 checks, a closure ECO round on e9 and an SLVT swap of two slow drivers). The project's own scripts pass on the routed results (flat timing of both levels in every mode at SS and FF, scan shift, four-state and power-off simulations, utilisation, SLVT share, IR sum and clock skew), except for clock insertion delay: the late arrival over all `clk` flops is 745.3 ps against 600 ps. That miss stands in `signoff/pending`.

The flow of this commit builds a new clock tree at both levels, and as routed it meets the insertion limit: `make check-clock` on the top e15 with the partition p24 in every instance gives 558.7 ps of insertion and 90.7 ps of skew over all 57,466 `clk` sinks (`runs/clock_tree.rst`). The partition's `clk` pin sits at the middle of its pin edge, and the partition builds its own tree with a branch for each channel between its store macros and four over the band above them (`flow/partition/clock_tree.tcl`); p24's sinks come 137.8 to 187.6 ps after the pin, against 170 to 250 ps for p20's tree. The top's trunk runs in even BUFx12f stages on M6 and M7 (`flow/engine/clock_tree.tcl`, `flow/engine/route_layers.tcl`) and reaches the partition clock pins at 346.0 to 366.5 ps, against 433 to 444 ps in e12. The partition's three closure rounds (`flow/partition/eco.mk`) now close p24 in a scratch build: on round 3's result the sign-off command's timing, layout, deck and logic groups pass all 21 of their checks, with +2.1 ps of setup at SS, +9.3 ps of hold at FF, 43.5 ps of clock slew at TT and 0.68% IR drop, and the bench passes on its final netlist (p24 r3; the project group of the command was not run on it). The top's closure round on e15 does not yet route (2,110 markers), so neither level is signed off with the new tree, and no `make signoff` from a clean checkout has reached a verdict with it. The figures in the table below are those of p20 and e12, built with the flow of commit 3a67fce and the commits it names, except for the clock insertion row.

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
| Clock insertion delay | at most 600 ps | 558.7 ps with the new tree as routed, before the closure rounds of either level; the signed-off p20 and e12 give 745.3 ps | e15 with p24, and e12 with p20, `make check-clock` |
| Clock skew | at most 100 ps | met: 90.7 ps with the new tree (e15 with p24), 89.4 ps on e12 with p20 | e15 with p24, e12 with p20, `make check-clock` |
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

The partition figures are from run p20, four rounds of the closure ECO (`flow/scripts/eco.tcl`, with the old tree's settings, which `flow/partition/eco.mk` has since replaced by the new tree's two rounds) on p15, which was built from synthesis with the scripts of commit 57f7ff1. Rounds 1 and 2 (p17) ran with the equivalent scripts of commits 7e308c4 and c572745, and rounds 3 and 4 with the script of this commit except for comments, messages, the retry of a route that stops on an access point and the release of FIRM cells before a rail-end move, which p20's tree did not have (`runs/join_partition_eco_reroute.rst`, `runs/join_partition_gate_copies.rst`, `runs/join_partition_eco_mend.rst`). The top figures are from run e12, which is e10 with two drivers swapped for their SLVT twins (`flow/engine/slew_swap.tcl`, no wire changed), and e10 is one round of the closure ECO on e9 (settings in `flow/engine/eco.mk`), which keeps the tree and every wire that it does not touch. e9 was built from synthesis with the scripts of commits 7fe117e and 4e71aef on p15's views for its tree, with its grid built again on the routed database by `flow/engine/grid_eco.tcl`. e12's GDS was merged with p20's, and it was signed off with p20's views (`runs/join_engine_top.rst`), as were the own scripts. `runs/signoff.csv` holds the records of the sign-off runs of p20 and of e12 with p20. CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at commit 3bcebf7 in 16 min 24 s, beside scratch routing runs; the commits after it change only documents, records and a comment.

## RTL freeze

The RTL is frozen at commit e827580 and has not changed since. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels, the self-checking testbench (ten runs, all passing, and from every random start on both netlists), mutants and coverage at both levels (both in CI), the k-induction proof of the directory update and its bypass, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions, each ending on a spine flop with a reset), both levels routed to GDS with no router marker, SIGNOFF PASS at both levels (p20, and e12 with p20 inside), the power-off acceptance simulation and the scan shift simulation of every chain on the routed netlists, clock skew and flat timing over both levels, and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input.

Open (figures in `signoff/pending`):
- Clock insertion delay of the signed-off hand-off: 745.3 ps on p20 and e12 against 600 ps. The new tree gives 558.7 ps and 90.7 ps of skew as routed (e15 with p24), and the row stays until a closed hand-off with it is measured. Inside the partition, p24 misses the specification's segment budget of 170 ps and 40 ps of spread by 17.6 and 9.8 ps, which the whole insertion absorbs.
- Closure of the top with the new tree. Its closure round on e15 left 2,110 router markers between kept wires and rerouted nets, most of them in the spine's west 100 um, and now stops there. The partition's rounds have run only in scratch builds, and the top has not been built on their views.
- One `make signoff` from a clean checkout. Runs at commits 8477102 and c93bece were stopped in the partition's first closure round, whose router was held at store 2's pins (`runs/clock_tree.rst`). In the second the partition reached its GDS in about 32 min, and e15 took about 2 h 20 min from synthesis to extraction. With three partition rounds of about 20 to 45 min on four threads, the run is expected to take 6 to 7 h.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -k signoff` builds both levels to GDS, runs the sign-off command at each level and then the own scripts on the routed results. It takes hours. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the three closure ECO rounds on the routed partition, whose result is handed off), `engine-eco` (the closure ECO round on the routed top and the SLVT swap after it, whose result is signed off), `engine-bump-sources`, `partition-views`, `partition-clock-estimate` and `engine-clock-estimate` (late clk arrival after the tree, on placement parasitics), `partition-routed-image`, `engine-routed-image` (routed pictures with the cells coloured by unit and the clock trunk drawn over them), `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`, `ir-maps` (pictures of the static drop on each supply net of both levels, drawn from the sign-off runs into `build/ir_maps/`), `handoff` (every hand-off view of both levels with its manifest, written into `build/handoff/` from the final databases, which it never rebuilds) and `handoff-liberty-check` (the top's slow Liberty against the routed top at the stream ports). Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes for the chip team (`doc/integration.rst`) |
| `rtl/` | `partition/`, `spine/`, `common/` (wrappers, package), `macro_models/` (behavioural models of the two macros) |
| `tb/` | top-level testbench |
| `model/` | reference model, case generator, queueing model |
| `tests/` | generated stream cases, the four-state, power-off and scan shift simulations |
| `formal/` | directory update proof |
| `flow/` | ORFS settings and Tcl hooks of both levels, constraints, UPF, own layout checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table, run records and layout pictures |
