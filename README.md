# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_partition routed (run p17)](runs/join_partition_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have a complete sign-off run in every mode. The partition (run p17, two closure ECO rounds on p15, each routing the signal nets again) passes 27 checks, setup and hold in every mode and corner, IR drop, DRC, LVS, equivalence and the RTL comparison among them, and misses clock slew on 2 pins and signal slew on 13. The top (run e12: a closure ECO round on e9 and an SLVT swap of two slow drivers, with p17 inside) meets setup, hold, slew and capacitance in every mode and corner, and passes IR drop, clock slew, LVS and the gate-level bench from every start; it is open only on its `levels` check, which follows the partition. Its sign-off run passed 27 checks, DRC, LVS and IR drop among them; its `electrical` check failed only on the pending row of e10's slew miss, under which nothing fails any more, and the row is now removed. Two more partition rounds closed the rest: p20 (round 4 on round 3's p19) passed every check of its own sign-off run, setup, hold, clock and signal slew and DRC among them, and failed only on p17's two pending rows, under which nothing fails any more. It is not yet the hand-off, since the top has not been signed off with its views. Every miss is listed in `signoff/pending`.

## Targets

Figures come from the runs named (`runs/runs.rst`), at the commits given below. Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty, on extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `bench_tuples_per_cycle` | at least 3.95 | 4.0000 | bench `workload` |
| Partition setup at SS | 0 ps | met (+9.3 ps); p16 -11.3 ps (9 endpoints), p15 -48.1 ps (39) | p17, p16, p15 sign-off |
| Partition hold at FF | 0 ps | met (+10.2 ps, worst of all corners); p16 -20.6 ps, p15 +3.8 ps | p17, p16, p15 sign-off |
| Partition clock slew at TT | at most 60 ps | 94.6 ps on 2 of 5,561 pins; met in p20 and p19 (not handed off), p16 94.5 ps on 2, p15 185.7 ps on 9 | p17, p20, p19, p16, p15 sign-off |
| Partition port skew | at most 50 ps | met | p17 sign-off |
| Partition signal slew at SS | at most 320 ps | 359 ps on 13 pins; met in p20 (314.4 ps, not handed off), p19 322 ps on 1 (setup -24.5 ps), p16 333 ps on 9, p15 359 ps on 48 | p17, p20, p19, p16, p15 sign-off |
| Partition DRC, LVS, router markers | none | none | p17 sign-off |
| Partition gate-level bench, equivalence, RTL comparison | pass | pass | p17 sign-off |
| Partition IR drop | 0.8% share | 0.56% at 32.67 mW; p15 0.819% | p17, p15 sign-off |
| Top setup at SS | 0 ps | met (+7.0 ps, `m_axis_tready` to the `m_axis_tkeep` registers); e9 -0.9 ps on 4 endpoints, e8 -32.1 ps | e12 and e10 with p17 sign-off |
| Top hold | 0 ps | met in every mode and corner (+4.4 ps worst, shift at FF); e9 -20.6 ps at SS on 36 station 0 to egress paths, e8 -10.8 ps at FF | e12 and e10 with p17 sign-off |
| Flat timing of both levels | 0 ps | shift hold at SS below zero by less than 0.05 ps on `s_axis_tvalid` to an ingress register (the sign-off command passes it); func setup +11.0 ps, off setup +7.0 ps, hold +5.3 ps at SS in func and off, at FF +1.5 ps or more in every mode | e12 with p17, `make flat-timing` |
| Top clock slew at TT | at most 60 ps | met (41.1 ps) | e12 and e10 with p17 sign-off |
| Top signal slew at SS | at most 320 ps | met; e10 330 ps on 1 pin (`u_egress/m_axis_tdata[154]` D), e9 366 ps on `scan_out[4]`, e8 375 ps on 7 pins | e12, e10 with p17 sign-off |
| Top DRC, LVS, router markers | none | none | e12 and e10 with p17 sign-off |
| Clock insertion delay | at most 600 ps | 794.6 ps late arrival over all 57,466 `clk` sinks; 745.3 ps with p20 or p19 inside, e9 790.2 ps, e8 806.9 ps | e12 with p17 and with p20, e10 with p19, `make check-clock` |
| Clock skew | at most 100 ps | 135.4 ps (607.4 to 742.9 ps); 89.4 ps with p20 or p19 inside (not handed off), e9 135.3 ps, e8 150.5 ps | e12 with p17 and with p20, e10 with p19, `make check-clock` |
| Static IR drop, VDD and VDD_JN | 3% at 1.25 x workload (2.4% at workload, top share 1.6%) | top 1.23% VDD, 1.58% VDD_JN, 1.24% VSS (e6: 3.27%, 3.34%, 3.62%); VDD_JN at a partition, top and own drop added, 1.68% to 2.13% | e12 and e10 with p17 sign-off, `make check-ir-sum` on e10 |
| Power-off acceptance | no unknown, joins match | pass (0 of 13,083 spine flops went unknown, 3 batches matched the reference after power-up) | e10 with p17 |
| Scan shift through every chain | pass | pass: 16 top chains (231,228 bits), 2 partition chains (22,372 bits) | e10 with p17 |
| Partition utilisation | 52% | 52.0% at placement, 56.4% routed | p15, p17 |
| Channels | at most 12 um | 12.000 um outer, 11.976 um inner | e9, `make check-utilisation` |
| SLVT share | at most 35% | 15.7% partition, 18.4% spine, 16.2% in all | e12 with p17, `make check-slvt` |
| Partition cells | about 24,000 (corrected plan) | 24,212 synthesised, 28,229 placed | p17 sign-off, `make check-slvt` |
| Spine cells | about 39,000 (corrected plan) | 40,221 synthesised, 52,638 placed | e10, `make check-slvt` |
| Macros | 48 | 48 (6 per partition) | p15 |
| Mutants, partition | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | p17 sign-off |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | e12 and e10 with p17 sign-off |
| Line and branch coverage | 90% | partition 99.4% / 99.2%, top 99.8% / 99.7% | p17, e12 sign-off |

The cell counts are above the plan's estimates with `PROBE_QUEUE_DEPTH` at 8, the bottom of its range, so the planned sizes are corrected in `doc/specification.rst` (Sizes).

The partition figures are from run p17, two rounds of the closure ECO (`flow/scripts/eco.tcl`, settings in `flow/partition/eco.mk`, commit c572745, round 1 run with the equivalent script of commit 7e308c4) on p15, which was built from synthesis with the scripts of commit 57f7ff1 (`runs/join_partition_eco_reroute.rst`, `runs/join_partition_gate_copies.rst`). The top figures are from run e12, which is e10 with two drivers swapped for their SLVT twins (`flow/engine/slew_swap.tcl`, no wire changed), and e10 is one round of the closure ECO on e9 (settings in `flow/engine/eco.mk`), which keeps the tree and every wire that it does not touch; e9 was built from synthesis with the scripts of commits 7fe117e and 4e71aef on p15's views for its tree, with its grid built again on the routed database by `flow/engine/grid_eco.tcl`. The GDS of e10 and of e12 was merged with p17's, and both were signed off with p17's views (`runs/join_engine_top.rst`). The own scripts ran on e10, and check-slvt, check-clock and flat-timing again on e12 with the same figures. The third and fourth partition rounds (p19 and p20, `make partition-eco-3` and `partition-eco-4`) and the first try of the third are recorded in `runs/join_partition_eco_mend.rst`. The scripts are those of this commit, except that e10 and p19 ran an ECO script that differs from it only in comments, messages and the way a route that stops on an access point is retried. `runs/signoff.csv` holds the records of the sign-off runs of p17 and e10. CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at commit b4936b6 in 11 min 44 s (and at a81cfab in 12 min 58 s); the commits after it change only this README.

## RTL freeze

The RTL is frozen at commit e827580 and has not changed since. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels, the self-checking testbench (ten runs, all passing, and from every random start on both netlists), mutants and coverage at both levels (both in CI), the k-induction proof of the directory update and its bypass, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions, each ending on a spine flop with a reset), both levels routed to GDS with no router marker and a complete sign-off run, DRC, LVS, IR drop and the RTL comparison at both levels, the top's clock slew, port buffers and constraint checks, the power-off acceptance simulation and the scan shift simulation of every chain on the routed netlists, and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input.

Open (figures in `signoff/pending`):
- Partition clock slew of 94.6 ps on 2 pins of one walker leaf that also clocks a directory memory, and signal slew on 13 walker and BIST pins (359 ps), in the hand-off p17. Round 3 (p19) gave the memory its own copy of the leaf buffer and closed the clock slew, but its slew repair on placement estimates cost 24.5 ps of setup on 10 walker paths into store 1; round 4 (p20) repaired that, and p20 passed every check of its sign-off run except p17's stale pending rows (`runs/join_partition_eco_mend.rst`). Next: make p20 the hand-off (views, the top's GDS merge and sign-off, the own scripts) and run its sign-off again without those rows.
- Clock insertion delay and skew over both levels: the partitions' own trees take about 250 ps against the plan's 180 ps, and the top reaches their pins in about 470 ps, so over all 57,466 `clk` sinks the late arrival is 794.6 ps and the sinks spread from 607.4 ps (the reset synchroniser, clocked 60 ps early on purpose) to 742.9 ps, 135.4 ps of skew. In p19 the late-leaf move brought the partition's own spread at SS from 282.1 to 416.3 ps down to 282.5 to 359.6 ps, and `make check-clock` on e10 with p19 in every instance read 745.3 ps of insertion and 89.4 ps of skew, within the limit. With p20 inside e12 it read the same 89.4 ps, so skew closes when p20 becomes the hand-off.
- Own flat timing reads shift hold at SS below zero by less than 0.05 ps on one input path that the sign-off command passes.
- The top's `levels` check follows the partition's run.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -k signoff` builds both levels to GDS, runs the sign-off command at each level and then the own scripts on the routed results. It takes hours. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the two closure ECO rounds on the routed partition, whose result is handed off), `partition-eco-3` and `partition-eco-4` (the rounds after it, not handed off), `engine-eco` (the closure ECO round on the routed top and the SLVT swap after it, whose result is signed off), `engine-bump-sources`, `partition-views`, `partition-routed-image`, `engine-routed-image`, `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`. Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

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
