# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_engine routed (e16 r1b, rebuilt by make signoff at eede22c, p24 r3 inside): partitions, macros, spine cells by unit and the clock trunk](runs/join_engine_routed_release.png)

## Spine mend after release 1.0

Six defects of the spine were mended after release 1.0 (commits 0317ace to 29f0bea, `runs/spine_mend.rst`): beats taken after the sequencer leaves the on state that the cut-batch decision did not see, a beat taken at the first clk edge of `rst_n`, APB accesses completed during `presetn`, status copies from before `presetn` delivered after it, `COMMAND_PENDING` set by `rst_n` alone, and `FAULT` lost when `pwr_good` falls during a power-down's drain. Each has a bench test that fails on the spine of release 1.0 and passes on the mended one. The partition is unchanged. The top is laid out again by a new run of the flow, since a logic change of this size would touch every unit of the control block.

**Status of the mended build (e17): not signed off, one item pending.** The partition, rebuilt from this tree, gave SIGNOFF PASS with 28 checks and the figures of release 1.0. The top was laid out again by the flow (synthesis to the closure round and the slew swap) with the mended spine. Its sign-off run (`make -j 2 -k engine-signoff own-signoff-checks` at e61f9c0, whose RTL and flow are those of 29f0bea, `runs/spine_mend.rst`) gave SIGNOFF FAIL with 28 checks passed and one failed: `electrical`, on one pin, `g_station[1].u_station/lane_out_data[473]`, at 321.1 ps of slew at SS against 320 ps, although the swap had already given its driver the SLVT twin. That row stands in `signoff/pending`. Slack (setup +8.7 ps at SS, hold +1.7 ps), clocks, IR (VDD 1.17%, VDD_JN 1.54%, IR sum passed), DRC, LVS, routing, equivalence, crossings, levels, the bench on the RTL and on both netlists, mutants (100% and 90%) and coverage passed, at 284.96 mW. The project's own scripts passed on the new top: utilisation, SLVT share (18.1% spine, 17.7% in all), clock insertion 563.6 ps and skew 84.4 ps, flat timing in every mode (setup +2.3 ps, hold +1.7 ps), scan shift through every chain at both levels, the four-state reset (1,419 cycles, 0 errors) and the power-off acceptance (0 of 13,089 spine flops unknown over 906 cycles, 3 batches matched after power-up). `runs/signoff.csv` keeps the figures of release 1.0, and those of e17 are in the record. Where a row below gives release 1.0 figures of the top, they are of the old spine. The hand-off views, IR maps and the routed picture were not written again from the new build. A repeater on that net with a local reroute (`make engine-slew-split`, `runs/slew_split.rst`) did not route clean: the detailed router reports 70 M1 spacing markers at kept clock wires of e17 before any edit, which sign-off's DRC does not see, and it stopped there, so the stage is not part of the flow.

## Release 1.0

**Status: signed off.** Both levels pass the sign-off command with SIGNOFF PASS in one `make signoff` from a clean checkout, every limit in the table below is met, and nothing is pending. The cell counts, which are estimates, stand above the corrected plan's. `make release`, which applies the release bars (no open item, every figure within 2% of `runs/signoff.csv`), gave SIGNOFF PASS at both levels.

Release 1.0 is the build of commit eede22c. Its figures come from one run of `make -j 2 -k signoff` at commit eede22c (`runs/make_signoff.rst`), which built both levels from a clean clone with an empty build folder and ran the sign-off command at both levels with `--record`, the IR sum and the project's own scripts. That run reached its verdicts in a second invocation in the same build folder: the first one, at 6c8616f, gave the sign-off runs `--release` beside `--record`, which the command refuses, and it was stopped in the top's global route. The two commits differ in the Makefile's sign-off recipes only, and every database was built by `make signoff`.

- `join_partition` (p24 r3): SIGNOFF PASS, 27 checks passed; not applicable: lock (no locked copy beside the clone), frozen, antenna, rebuilt, levels, faults, record (written, not compared).
- `join_engine` (e16 r1b, with p24 r3 in every instance): SIGNOFF PASS, 28 checks passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (written, not compared). Then `make check-ir-sum` passed.
- `make release` (the release bars, each level in a run of its own after the recorded runs, in the same clone): SIGNOFF PASS at both levels: the partition with 28 checks and the top with 29, `record` among them at both (19 and 20 figures within 2% of `runs/signoff.csv`); lock, frozen, antenna, rebuilt and faults not applicable, and levels too in the partition.
- Own scripts on the final databases, in the same `make signoff`: utilisation, SLVT share, clock insertion and skew, flat timing in every mode and corner, scan shift through every chain at both levels, four-state reset and power-off acceptance all passed.

The partition's LEF and Liberty views are byte for byte those of p24 r3 from the run at 1b40da1, and the top's DEF and netlist are byte for byte those of e16 r1b, which was built in a scratch clone (`runs/closure_e16.rst`). Both GDS files match their earlier builds record by record apart from the date stamps of the library and its structures. CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at commit b651a48 in 12 min 59 s, again at f2b7dc6, with the two new bench runs and the two new proofs, in 10 min 17 s, at 0110388 in 10 min 20 s, at 29f0bea, with the mended spine and its bench tests, in 12 min 4 s, and at 7ffd166, with the repeater stage outside the signed chain, in 10 min 30 s.

The commits after eede22c add the own clock report (`make clock-report`, which judges nothing), two bench runs (`bist_fault` and `walks`, with a fault window in the behavioural memory models that only `bist_fault` opens), the directory proof on two mutants (`make formal-mutants`), a proof of the walker's held-state conditions (`make formal-walker`), and documents and records. None of them changes the RTL, the constraints or the flow, so the release build stands. The new runs passed on the synthesised and final netlists of that build at both levels (`gatesim`), and a whole sign-off run at 7953f92 on the release build gave SIGNOFF PASS at both levels again, with 28 and 29 checks and every recorded figure within 2% (`runs/mutants.rst`).

## Targets

Figures from `make signoff` at eede22c (`runs/make_signoff.rst`, `runs/signoff.csv`). Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty, on extracted parasitics. The right-hand column is the earlier hand-off on the old tree, for comparison.

| Target | Limit | Release 1.0: p24 r3 and e16 r1b | Earlier hand-off: p20 and e12 |
|---|---|---|---|
| Throughput, `bench_tuples_per_cycle` | at least 3.95 | 4.0000 (bench `workload`) | 4.0000 |
| Partition setup at SS | 0 ps | +2.1 ps (walker `read_address[0]` to `compare_key[24]`) | +1.5 ps |
| Partition hold | 0 ps | +9.3 ps (FF) | +6.2 ps |
| Partition clock slew at TT | at most 60 ps | 43.5 ps | 55.9 ps |
| Partition port skew | at most 50 ps | 25.4 ps | 31.2 ps |
| Partition signal slew at SS | at most 320 ps | 316.4 ps | 314.4 ps |
| Partition DRC, LVS, router markers | none | none | none |
| Partition IR drop | 0.8% share | 0.68% at 31.82 mW | 0.70% at 32.69 mW |
| Partition sign-off | SIGNOFF PASS | PASS, 27 checks | PASS |
| Top setup at SS | 0 ps | +0.8 ps (`s_axis_tdata[483]` to its skid register) | +7.0 ps |
| Top hold, every mode and corner | 0 ps | +1.4 ps (shift at FF), +2.0 ps in func | +4.4 ps |
| Flat timing of both levels | 0 ps | setup +0.8 ps, hold +2.0 ps, every mode (`make flat-timing`) | setup +7.0 ps, hold +0.7 ps |
| Top clock slew at TT | at most 60 ps | 41.8 ps | 41.1 ps |
| Top port skew | at most 50 ps | 36.8 ps | passed, figure not recorded |
| Top signal slew at SS | at most 320 ps | 306.8 ps | not recorded |
| Top DRC, LVS, router markers | none | none | none |
| Top sign-off | SIGNOFF PASS | PASS, 28 checks | PASS |
| Clock insertion delay | at most 600 ps | 574.5 ps (`make check-clock`) | 745.3 ps (missed) |
| Clock skew | at most 100 ps | 93.3 ps | 89.4 ps |
| Static IR drop, VDD and VDD_JN | 3% at 1.25 x workload (top share 1.6%) | top 1.20% VDD, 1.54% VDD_JN, 1.13% VSS at 284.8 mW; 1.77% to 2.21% at a partition (`make check-ir-sum`) | top 1.23% VDD, 1.58% VDD_JN; 1.82% to 2.27% at a partition |
| Power-off acceptance | no unknown, joins match | pass: 0 of 13,083 spine flops unknown over 906 cycles, 3 batches matched after power-up | pass |
| Scan shift through every chain | pass | pass: 16 top chains (231,228 bits), 2 partition chains (22,372 bits) | pass |
| Four-state reset | no unknown | pass: 1,419 cycles, 0 errors | pass |
| Gate-level benches | pass | pass at both levels (`gatesim`, 20 items each) | pass |
| Partition utilisation | 52% | 52.0% at placement, 53.8% routed | 56.5% routed |
| Channels | at most 12 um | 11.976 to 12.000 um | same |
| SLVT share | at most 35% | 17.6% partition, 18.9% spine, 17.9% in all | 16.2% in all |
| Partition cells | about 24,000 (corrected plan) | 24,212 synthesised, 25,783 placed | 24,212, 28,274 |
| Spine cells | about 39,000 (corrected plan) | 48,070 placed | 52,638 placed |
| Macros | 48 | 48 (6 per partition) | 48 |
| Mutants, partition (all, control) | 85%, 70% | 90%, 80% | 90%, 80% |
| Mutants, top (all, control) | 85%, 70% | 93.3%, 90% | 93%, 90% |
| Line and branch coverage | 90% | partition 99.4% / 99.2%, top 99.8% / 99.7% | same |

The mutant and coverage rows are from release 1.0. With the two bench runs added since, the top catches 100% and 90% of its samples and the partition 90% and 85%, and line and branch coverage are 100% at both levels (`runs/mutants.rst`).

The cell counts are above the plan's estimates with `PROBE_QUEUE_DEPTH` at 8, the bottom of its range, so the planned sizes are corrected in `doc/specification.rst` (Sizes). The spine has 48,070 placed cells against the corrected estimate of about 39,000, since the ECO rounds and hold repair add buffers; its synthesised count is 40,221. The earlier hand-off's figures are from p20 and e12 as recorded in `runs/join_engine_top.rst` and the records it names.

## Hand-off

`make handoff` writes the 27 views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC of each mode, UPF) with a generated manifest into `build/handoff/` from the final databases, and `make ir-maps` draws the static drop of each supply net from the sign-off runs into `build/ir_maps/`. Both ran on the release build: the manifest gives both levels SIGNOFF PASS on the databases that the runs judged, and the top's slow Liberty agreed with the routed top within 2.49 ps at all 870 stream port bits (`runs/handoff.rst`). The IR maps of both levels are committed as `runs/ir_*.svg`, at the workload's power. `doc/integration.rst` is the integration note for the chip team.

## RTL freeze

The RTL was frozen at commit e827580. Its spine changed after that in the mend above (0317ace and 29f0bea), and the partition's RTL has not changed. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels, the self-checking testbench (twelve runs, ten of them at release 1.0, all passing, and from every random start on both netlists of the release build), mutants and coverage at both levels (both in CI), the k-induction proofs of the directory update and its bypass and of the walker's held-state conditions, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions), the new clock tree at both levels within the insertion and skew limits, SIGNOFF PASS at both levels from one `make signoff` of a clean checkout, the hand-off views, IR maps and integration notes of that build, and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input. No item is pending: the clock insertion row left `signoff/pending` once this run measured 574.5 ps, and the file is removed.

Open:
- The top with the mended spine (e17) is not signed off: one pin is 1.1 ps over the 320 ps slew limit at SS (`signoff/pending`), at the end of a 142 um wire whose driver is already on SLVT. A repeater with a local reroute left 70 router markers at kept clock wires (`runs/slew_split.rst`). Still untried: a marker check that counts only the rerouted nets, with the router's iterations bounded, or a slew margin in the closure round. Its hand-off views, IR maps and picture are still those of release 1.0. The closed items above, where they name release 1.0, are of the old spine.
- The memories are the kit's fake macros with typical-only timing, derated by 10%, and estimated power, so every figure that rests on them is an estimate (`doc/integration.rst`, Memory models).
- No ATPG patterns have been generated, so scan fault coverage is not measured.
- The thinnest margins are setup +0.8 ps at the top (stream input `s_axis_tdata[483]`) and hold +1.4 ps (shift at FF). The closure round does not repair setup again after it moves the far registers.
- Eight mutants of the sign-off samples still survive every bench run (`runs/mutants.rst`). The bench run `bist_fault` catches three of the eleven that survived release 1.0's runs, and `walks` catches none. The directory proof shows that two of the eight change nothing that a partition sends (`make formal-mutants`), and the walker proof (`make formal-walker`) shows that the conditions in which two walker mutants act are unreachable. The other four change the partition's ports or the walker's timing only in ways the engine's ports do not show or the interface does not bound: `table_ready` during a clear, `status_bist_done` at the start of the clear after a BIST, the ingress count in `busy`, and a held offset that delays a probe's start by one cycle. They stay listed with their reasons.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the walker proof (`make formal-walker`), the directory proof on mutated copies (`make formal-mutants`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -j 2 -k signoff` builds both levels to GDS, runs the sign-off command at each level with `--record`, the IR sum and then the own scripts on the routed results. It took 5 h 2 min in the run of `runs/make_signoff.rst`. `make release` then runs the sign-off command with the release bars at each level, in folders of its own; it compares the figures with `runs/signoff.csv`, so it follows a recorded run. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the three closure ECO rounds on the routed partition, whose result is handed off), `engine-eco` (the closure ECO round on the routed top, which routes every signal net again, and the SLVT swap after it, whose result is signed off), `engine-slew-split` (a repeater on each net that the swap left slow, with a local reroute, into `build/join_engine/split`; not part of the signed chain, `runs/slew_split.rst`), `engine-bump-sources`, `partition-views`, `partition-clock-estimate` and `engine-clock-estimate` (late clk arrival after the tree, on placement parasitics), `partition-routed-image`, `engine-routed-image` (routed pictures with the cells coloured by unit and the clock trunk drawn over them), `formal-mutants` (the directory proof on mutated copies of the RTL), `formal-walker` (the walker's held-state proof), `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`, `clock-report` (insertion and skew of `clk` at FF and of `pclk` and `scan_clk` at SS and FF, for the integration notes), `ir-maps` (pictures of the static drop on each supply net of both levels, drawn from the sign-off runs into `build/ir_maps/`), `handoff` (every hand-off view of both levels with its manifest, written into `build/handoff/` from the final databases, which it never rebuilds) and `handoff-liberty-check` (the top's slow Liberty against the routed top at the stream ports). Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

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
