# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_engine routed (run e16 with p24 r3 inside, new clock tree): partitions, macros, spine cells by unit and the clock trunk](runs/join_engine_routed_e16.png)

**Status: not signed off.** The new clock tree closes at both levels, but not yet in one run of `make signoff`, and the top misses one sign-off item. The figures below come from these runs (`runs/make_signoff.rst`):

- The partition, p24 r3, was built by `make -j 2 -k signoff` from a clean clone of commit 1b40da1 with an empty build folder, through its three closure rounds. Its sign-off run gave SIGNOFF PASS (27 checks; lock, frozen, antenna, rebuilt, levels, faults and record not applicable in that clone), and its figures are recorded in `runs/signoff.csv`. The run was then stopped in the top's global route, because the whole run could not end within the time available.
- The top, e16, is the same commit's top on views of p24 r3 whose LEF and Liberty are byte-identical to the run's, built in a scratch clone with one closure round (round 2 of that commit stopped on pins without access point and was taken out of the flow in commit 3d7cc39) and the SLVT swap. Its sign-off run passes every check but one: 1 of 13,083 register clock pins has 62.33 ps of slew at TT against 60 ps (`clocks`). The closure round of the present commit moves the 7 registers of e16 that lie more than 40 um from their leaf buffer to nearer leaves and repairs hold after the move (commits 63e1d0d and e572afe). On e16 (run e16 r1b) it passes the sign-off command's slack, clocks, electrical, routing, LVS, equivalence, power and IR checks: setup +0.8 ps, hold +1.4 ps, clock slew 41.8 ps at TT, IR drop as for e16. DRC and the benches were not run on it.
- The project's own scripts pass on e16 with p24 r3 in every instance. Clock insertion is 575.5 ps over all 57,466 `clk` sinks (limit 600 ps) with 93.4 ps of skew.

CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at commit 0e38629 in 14 min 8 s, and the later commits change only documents and records. The hand-off that has passed sign-off at both levels is still p20 with e12, on the old tree, whose insertion is 745.3 ps (`signoff/pending`). `make signoff` at the present commit has not been run. From the stage times of the runs above it should take about 6 h 40 min.

## Targets

Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty, on extracted parasitics. The right-hand column is the old-tree hand-off, for comparison.

| Target | Limit | New tree: p24 r3 and e16 | Old tree: p20 and e12 |
|---|---|---|---|
| Throughput, `bench_tuples_per_cycle` | at least 3.95 | 4.0000 (bench `workload`) | 4.0000 |
| Partition setup at SS | 0 ps | +2.1 ps (walker `read_address[0]` to `compare_key[24]`) | +1.5 ps |
| Partition hold | 0 ps | +9.3 ps (FF) | +6.2 ps |
| Partition clock slew at TT | at most 60 ps | 43.5 ps | 55.9 ps |
| Partition port skew | at most 50 ps | 25.4 ps | 31.2 ps |
| Partition signal slew at SS | at most 320 ps | 316.4 ps | 314.4 ps |
| Partition DRC, LVS, router markers | none | none | none |
| Partition IR drop | 0.8% share | 0.68% at 31.82 mW | 0.70% at 32.69 mW |
| Partition sign-off | SIGNOFF PASS | PASS (make signoff at 1b40da1) | PASS |
| Top setup at SS | 0 ps | +3.4 ps (`m_axis_tready` to the north output buffer's gate enable); +0.8 ps with the present round (e16 r1b) | +7.0 ps |
| Top hold, every mode and corner | 0 ps | +0.6 ps (shift at FF), +2.9 ps in func; +1.4 ps with the present round | +4.4 ps |
| Flat timing of both levels | 0 ps | setup +2.3 ps, hold +2.9 ps, every mode (`make flat-timing`) | setup +7.0 ps, hold +0.7 ps |
| Top clock slew at TT | at most 60 ps | 62.33 ps on 1 of 13,083 pins (missed); 41.8 ps with the present round | 41.1 ps |
| Top DRC, LVS, router markers | none | none | none |
| Top sign-off | SIGNOFF PASS | FAIL on that clock slew item; `levels` and `record` failed only for the scratch clone (no partition run of that GDS, no record row under the run's name) | PASS |
| Clock insertion delay | at most 600 ps | 575.5 ps (`make check-clock`); 574.5 ps with the present round | 745.3 ps (missed) |
| Clock skew | at most 100 ps | 93.4 ps; 93.3 ps with the present round | 89.4 ps |
| Static IR drop, VDD and VDD_JN | 3% at 1.25 x workload (top share 1.6%) | top 1.20% VDD, 1.54% VDD_JN, 1.13% VSS at 284.9 mW; 1.77% to 2.21% at a partition (`make check-ir-sum`) | top 1.23% VDD, 1.58% VDD_JN; 1.82% to 2.27% at a partition |
| Power-off acceptance | no unknown, joins match | pass: 0 spine flops unknown over 906 cycles, 3 batches matched after power-up | pass |
| Scan shift through every chain | pass | pass: 16 top chains (231,228 bits), 2 partition chains (22,372 bits) | pass |
| Partition utilisation | 52% | 52.0% at placement, 53.8% routed | 56.5% routed |
| Channels | at most 12 um | 11.976 to 12.000 um | same |
| SLVT share | at most 35% | 17.6% partition, 18.9% spine, 17.9% in all | 16.2% in all |
| Partition cells | about 24,000 (corrected plan) | 24,212 synthesised, 25,783 placed | 24,212, 28,274 |
| Spine cells | about 39,000 (corrected plan) | 48,067 placed | 52,638 placed |
| Macros | 48 | 48 (6 per partition) | 48 |
| Mutants, partition (all, control) | 85%, 70% | 90%, 80% | 90%, 80% |
| Mutants, top (all, control) | 85%, 70% | 93%, 90% | 93%, 90% |
| Line and branch coverage | 90% | partition 99.4% / 99.2%, top 99.8% / 99.7% | partition 99.4% / 99.2%, top 99.8% / 99.7% |

The cell counts are above the plan's estimates with `PROBE_QUEUE_DEPTH` at 8, the bottom of its range, so the planned sizes are corrected in `doc/specification.rst` (Sizes). The old-tree figures are from p20 and e12 as recorded in `runs/join_engine_top.rst` and the records it names.

## RTL freeze

The RTL is frozen at commit e827580 and has not changed since. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels, the self-checking testbench (ten runs, all passing, and from every random start on both netlists), mutants and coverage at both levels (both in CI), the k-induction proof of the directory update and its bypass, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions), the new clock tree at both levels within the insertion and skew limits, SIGNOFF PASS of the partition with it from `make signoff`, the hand-off views and IR maps of the old-tree hand-off (`runs/handoff.rst`), and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input.

Open (figures in `signoff/pending`):
- The top's clock slew at TT on the new tree: 62.33 ps at one register's clock pin of e16, against 60 ps. The present closure round, which moves the 7 registers that lie more than 40 um from their leaf buffer to nearer leaves, gives 41.8 ps, and passes the slack, clocks, electrical and routing checks with setup +0.8 ps and hold +1.4 ps (e16 r1b). Its LVS, equivalence and IR checks pass too, and its DRC and benches have not been run.
- One `make signoff` from a clean checkout that reaches a verdict at both levels. The run at 1b40da1 passed the partition and was stopped in the top's global route. At the present commit it should take about 6 h 40 min: 1 h 38 min for the partition to its views, about 2 h for the top to its first GDS, 1 h 22 min for the closure round, and the top's sign-off.
- The clock insertion row stays in `signoff/pending` until that run measures it: 575.5 ps on e16 with p24 r3, and 745.3 ps on the signed-off p20 and e12.
- The hand-off views, IR maps and integration notes still describe p20 and e12, and release 1.0 waits for the signed-off new-tree build.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -k signoff` builds both levels to GDS, runs the sign-off command at each level and then the own scripts on the routed results. It takes hours. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the three closure ECO rounds on the routed partition, whose result is handed off), `engine-eco` (the closure ECO round on the routed top, which routes every signal net again, and the SLVT swap after it, whose result is signed off), `engine-bump-sources`, `partition-views`, `partition-clock-estimate` and `engine-clock-estimate` (late clk arrival after the tree, on placement parasitics), `partition-routed-image`, `engine-routed-image` (routed pictures with the cells coloured by unit and the clock trunk drawn over them), `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`, `ir-maps` (pictures of the static drop on each supply net of both levels, drawn from the sign-off runs into `build/ir_maps/`), `handoff` (every hand-off view of both levels with its manifest, written into `build/handoff/` from the final databases, which it never rebuilds) and `handoff-liberty-check` (the top's slow Liberty against the routed top at the stream ports). Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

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
