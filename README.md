# Liphook-HJ hash-join engine

Liphook-HJ is the hash-join engine of a server analytics accelerator, in ASAP7 at 1.0 GHz. It takes four 128-bit tuples a cycle on a 512-bit AXI4-Stream, hashes each key with CRC-32C, and sends each tuple to one of eight join partitions, which build a hash table from build tuples and walk its chains for probe tuples. Matches leave as 128-bit records, two a beat, on a 256-bit AXI4-Stream. The eight partitions (`join_partition`, hardened once, six SRAM macros each) sit on the switched rail VDD_JN, and the spine of the top (`join_engine`) stays on VDD, with isolation clamps on every partition output.

![join_engine routed (e19, the current spine, p24 r3 inside): partitions, macros, spine cells by unit and the clock trunk](runs/join_engine_routed_e19.png)

## Status

**Status: both levels have SIGNOFF PASS on this tree from one `make -j 2 -k signoff` in a clean clone of 7463a20 (`runs/make_signoff_7463a20.rst`), the partition p24 r3 with 27 checks and the top e19 with 28, and the project's own scripts passed on both.** The RTL and layout are those of e19 and p24 r3, and every recorded figure equals theirs. At 18af146 the bench runs `power` and `resets` gained a power cycle before any beat after a reset, which a reset value of 1 on the ingress buffer's `batch_open` fails (`runs/mutants.rst`, Batch-open flag after reset). `make release` passed at both levels before that, with the earlier bench, and has not been run with the new one.

Seven defects of the spine were mended after release 1.0, each with a bench test that fails on the old spine and passes on the mended one. Six are in `runs/spine_mend.rst` (0317ace to 29f0bea): beats taken after the sequencer leaves the on state that the cut-batch decision did not see, a beat taken at the first clk edge of `rst_n`, APB accesses completed during `presetn`, status copies from before `presetn` delivered after it, `COMMAND_PENDING` set by `rst_n` alone, and `FAULT` lost when `pwr_good` falls during a power-down's drain. The seventh is a power request raised by `presetn` alone after a fault while on (80da97b, `runs/presetn_fault.rst`). The partition is unchanged.

The top with all seven mends, e19, is a new run of the flow from synthesis at d841fe6, with p24 r3 in every instance (`make engine-eco`, then `make -j 2 -k engine-signoff own-signoff-checks`, `runs/presetn_fault.rst`):

- `join_engine` (e19): SIGNOFF PASS, 29 checks passed, and `make check-ir-sum` passed, started at commit 1862b6e (78a8031, a change to the integration notes alone, was committed during the run). Two earlier full runs failed `levels` alone, because it read a partition verdict from before the last spine change.
- `join_partition` (p24 r3, the partition RTL and flow of this tree): SIGNOFF PASS, 28 checks passed (`make -j 2 -k partition-signoff engine-signoff`).
- `make release`: SIGNOFF PASS at both levels with the release bars, 29 checks at the partition and 30 at the top.
- Own scripts on the final databases: utilisation, SLVT share, clock insertion and skew, flat timing in every mode and corner, scan shift through every chain at both levels, four-state reset and power-off acceptance all passed.

`runs/signoff.csv` holds the top's figures of e19 and the partition's of p24 r3. CI (`make -j 4 ci`) passed in a clean clone with an empty HOME at 6888b47 in 13 min 25 s.

## Release 1.0

Release 1.0 is the build of commit eede22c, with the spine as it was before the mend. One run of `make -j 2 -k signoff` from a clean clone gave SIGNOFF PASS at both levels (`runs/make_signoff.rst`), and `make release` applied the release bars with SIGNOFF PASS at both levels. Its top is e16 r1b. The mutants and bench runs added after it are in `runs/mutants.rst`, and its figures are in the right-hand column below.

## Targets

Figures of the current build from the sign-off runs and own scripts named under Status (`runs/presetn_fault.rst`, `runs/spine_mend.rst`, `runs/signoff.csv`), and of release 1.0 from `make signoff` at eede22c (`runs/make_signoff.rst`). Slack is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty, on extracted parasitics.

| Target | Limit | Current build: p24 r3 and e19 | Release 1.0: p24 r3 and e16 r1b |
|---|---|---|---|
| Throughput, `bench_tuples_per_cycle` | at least 3.95 | 4.0000 (bench `workload`) | 4.0000 |
| Partition setup at SS | 0 ps | +2.1 ps (walker `read_address[0]` to `compare_key[24]`) | +2.1 ps |
| Partition hold | 0 ps | +9.3 ps (FF) | +9.3 ps |
| Partition clock slew at TT | at most 60 ps | 43.5 ps | 43.5 ps |
| Partition port skew | at most 50 ps | 25.4 ps | 25.4 ps |
| Partition signal slew at SS | at most 320 ps | 316.4 ps | 316.4 ps |
| Partition DRC, LVS, router markers | none | none | none |
| Partition IR drop | 0.8% share | 0.68% at 31.82 mW | 0.68% at 31.82 mW |
| Partition sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 27 checks |
| Top setup at SS | 0 ps | +7.0 ps (`m_axis_tready` to the egress skid gate) | +0.8 ps |
| Top hold, every mode and corner | 0 ps | +5.3 ps (FF, every mode) | +1.4 ps (shift at FF) |
| Flat timing of both levels | 0 ps | setup +2.3 ps (inside a partition), hold +5.3 ps, every mode (`make flat-timing`) | setup +0.8 ps, hold +2.0 ps |
| Top clock slew at TT | at most 60 ps | 34.9 ps | 41.8 ps |
| Top port skew | at most 50 ps | 19.4 ps on the `clk` ports, 27.6 ps at worst (`scan_clk`, shift, FF) | 36.8 ps |
| Top signal slew at SS | at most 320 ps | 291.9 ps | 306.8 ps |
| Top DRC, LVS, router markers | none | none | none |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 28 checks |
| Clock insertion delay | at most 600 ps | 563.5 ps (`make check-clock`) | 574.5 ps |
| Clock skew | at most 100 ps | 83.0 ps | 93.3 ps |
| Static IR drop, VDD and VDD_JN | 3% at 1.25 x workload (top share 1.6%) | top 1.22% VDD, 1.54% VDD_JN, 1.13% VSS at 284.96 mW; 1.77% to 2.21% at a partition (`make check-ir-sum`) | top 1.20% VDD, 1.54% VDD_JN, 1.13% VSS at 284.8 mW; 1.77% to 2.21% |
| Power-off acceptance | no unknown, joins match | pass: 0 of 13,089 spine flops unknown over 906 cycles, 3 batches matched after power-up | pass |
| Scan shift through every chain | pass | pass: 16 top chains (231,220 bits), 2 partition chains (22,372 bits) | pass |
| Four-state reset | no unknown | pass: 1,419 cycles, 0 errors | pass |
| Gate-level benches | pass | pass at both levels (`gatesim`, 24 items each) | pass (20 items each) |
| Partition utilisation | 52% | 52.0% at placement, 53.8% routed | same |
| Channels | at most 12 um | 11.976 to 12.000 um | same |
| SLVT share | at most 35% | 17.6% partition, 18.5% spine, 17.8% in all | 17.9% in all |
| Partition cells | about 24,000 (corrected plan) | 24,212 synthesised, 25,783 placed | same |
| Spine cells | about 39,000 (corrected plan) | 40,517 synthesised, 48,743 placed | 40,221, 48,070 |
| Macros | 48 | 48 (6 per partition) | 48 |
| Mutants, partition (all, control) | 85%, 70% | 90%, 85% | 90%, 80% |
| Mutants, top (all, control) | 85%, 70% | 100%, 90% | 93.3%, 90% |
| Line and branch coverage | 90% | 100% and 100% at both levels | 99.2% to 99.8% |

The cell counts are above the plan's estimates with `PROBE_QUEUE_DEPTH` at 8, the bottom of its range, so the planned sizes are corrected in `doc/specification.rst` (Sizes). The spine's placed count is above the corrected estimate of about 39,000 because the closure round and hold repair add buffers.

## Hand-off

`make handoff` writes the 27 views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC of each mode, UPF) with a generated manifest into `build/handoff/` from the final databases, and `make ir-maps` draws the static drop of each supply net from the sign-off runs into `build/ir_maps/`. Both ran on e19 and p24 r3. The manifest gives both levels SIGNOFF PASS, each on the database that its run judged. The top's slow Liberty agreed with the routed top within 3.13 ps at all 870 stream port bits (`runs/handoff.rst`). The IR maps of both levels are committed as `runs/ir_*.svg`, at the workload's power. `doc/integration.rst` is the integration note for the chip team.

## RTL freeze

The RTL was frozen at commit e827580. Its spine changed after that in the mends above (0317ace, 29f0bea and 80da97b), and the partition's RTL has not changed. The frozen outlines are 644.856 x 339.46 um for the top die and 146.232 x 134.73 um for the partition die (core 144.072 x 132.57 um).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review table with its tests, the reference model and generated cases, the RTL of both levels with the spine mends, the self-checking testbench (twelve runs, all passing on the RTL and on both netlists of e19 and p24 r3), mutants and coverage at both levels (both in CI), the k-induction proofs of the directory update and its bypass and of the walker's held-state conditions, the constraints of every mode, the UPF of both levels (`flow/upf/`), scan insertion at both levels (2 chains a partition, 16 at the top through the partitions), the clock tree at both levels within the insertion and skew limits, the layout of e19, and the project's own scripts (four-state reset simulation, power-off simulation, scan shift simulation, utilisation, SLVT share, clock insertion and skew, flat timing, IR sum), each seen to fail on a bad input.

The repeater stage `make engine-slew-split` (`flow/engine/slew_split.tcl`, `runs/slew_split.rst`) is not needed by e19. It stays in the tree outside the signed chain and CI, and it ran at 6466fc6 on e17.

Open:
- `make release` has not been run with the bench of 18af146; it passed at both levels with the bench before it. The first start of the clean-clone `make signoff` was stopped to take the bench commit, so the partition's stages up to the clock tree came from that start in the same clone.
- The memories are the kit's fake macros with typical-only timing, derated by 10%, and estimated power, so every figure that rests on them is an estimate (`doc/integration.rst`, Memory models).
- No ATPG patterns have been generated, so scan fault coverage is not measured.
- The thinnest margins are setup +2.1 ps inside the partition (walker `read_address[0]` to `compare_key[24]`, +2.3 ps in flat timing) and hold +5.3 ps at the top (FF). The closure round does not repair setup again after it moves the far registers.
- Eight mutants of the sign-off samples still survive every bench run (`runs/mutants.rst`). The bench run `bist_fault` catches three of the eleven that survived release 1.0's runs, and `walks` catches none. The directory proof shows that two of the eight change nothing that a partition sends (`make formal-mutants`), and the walker proof (`make formal-walker`) shows that the conditions in which two walker mutants act are unreachable. The other four change the partition's ports or the walker's timing only in ways the engine's ports do not show or the interface does not bound: `table_ready` during a clear, `status_bist_done` at the start of the clear after a BIST, the ingress count in `busy`, and a held offset that delays a probe's start by one cycle. They stay listed with their reasons.

## Tools

The project needs the installed `signoff` command (only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, SymbiYosys with Z3, Verilator, Icarus Verilog 13, OpenROAD and Python 3.

## Use

The test command, which CI runs:

    make -j 4 ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the directory update proof (`make formal`), the walker proof (`make formal-walker`), the directory proof on mutated copies (`make formal-mutants`), the partition through global placement with its two checks (floorplan, scan chains and constraints) and early sign-off, and early sign-off of the top on its synthesised netlist.

`make -j 2 -k signoff` builds both levels to GDS, runs the sign-off command at each level with `--record`, the IR sum and then the own scripts on the routed results. It took 5 h 2 min in the run of `runs/make_signoff.rst`. `make release` then runs the sign-off command with the release bars at each level, in folders of its own; it compares the figures with `runs/signoff.csv`, so it follows a recorded run. Other targets: `partition-<stage>` and `engine-<stage>` for the stages synth, floorplan, place, cts, route and final, `partition-eco` (the three closure ECO rounds on the routed partition, whose result is handed off), `engine-eco` (the closure ECO round on the routed top, which buffers long nets on its new global route and routes every signal net again, and the SLVT swap after it, whose result is signed off), `engine-slew-split` (a repeater on each net that the swap left slow, with a local reroute, into `build/join_engine/split`; not part of the signed chain, `runs/slew_split.rst`), `engine-bump-sources`, `partition-views`, `partition-clock-estimate` and `engine-clock-estimate` (late clk arrival after the tree, on placement parasitics), `partition-routed-image`, `engine-routed-image` (routed pictures with the cells coloured by unit and the clock trunk drawn over them), `formal-mutants` (the directory proof on mutated copies of the RTL), `formal-walker` (the walker's held-state proof), `four-state`, `power-off-sim`, `scan-shift-partition`, `scan-shift-engine`, `layout-checks`, `clock-report` (insertion and skew of `clk` at FF and of `pclk` and `scan_clk` at SS and FF, for the integration notes), `ir-maps` (pictures of the static drop on each supply net of both levels, drawn from the sign-off runs into `build/ir_maps/`), `handoff` (every hand-off view of both levels with its manifest, written into `build/handoff/` from the final databases, which it never rebuilds) and `handoff-liberty-check` (the top's slow Liberty against the routed top at the stream ports). Each stage keeps its database under `build/` and is redone when the content of its inputs changes. `python3 model/gen_cases.py tests/cases` regenerates the test cases.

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
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and layout pictures |
