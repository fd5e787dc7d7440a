Runs
====

One row a run that decided something. Slack is the worst setup slack at the slow corner (SS, 5% derates, 10% on the memories, 30 ps uncertainty) at the stage reached, with ideal clocks. Overflow is from a global route of the placed database (``flow/scripts/congestion_probe.tcl``), where one was run. DRC is not run before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / utilisation
     - Record
   * - p1
     - ``join_partition``, depth 12, one 4:1 read select
     - global placement
     - +13.9
     - 0
     - not run
     - 17,183
     - not run
     - 25,722 / 52.0% (core 144 x 136.35)
     - ``join_partition_congestion.rst``
   * - p2
     - ``join_partition``, depth 8, one 4:1 read select
     - global placement
     - +41.2
     - 0
     - not run
     - 10,242
     - not run
     - 23,400 / 50.3% (core 144 x 136.35)
     - ``join_partition_congestion.rst``
   * - p3
     - ``join_partition``, depth 8, read select per pair
     - global placement
     - +81.9
     - 0
     - not run
     - 0
     - not run
     - 24,218 / 50.6% (core 144 x 136.35)
     - ``join_partition_congestion.rst``
   * - p4
     - ``join_partition``, depth 8, read select per pair
     - global placement
     - +33.4
     - 0
     - not run
     - not run
     - not run
     - 24,218 / 52.0% (core 144 x 132.57)
     - ``placement.rst``
   * - e1
     - ``join_engine``, views of p1
     - global placement
     - +120.1
     - 0
     - -4.1
     - not run
     - not run
     - 38,555 / spine
     - ``placement.rst``
   * - e2
     - ``join_engine``, views of p4
     - global placement
     - +124.3
     - 0
     - not run
     - not run
     - not run
     - 38,981 / spine
     - ``placement.rst``
   * - p5
     - ``join_partition``, location chains, BUFx2 hold repair
     - clock tree
     - not read
     - not read
     - -35.0 (buffer limit)
     - not run
     - not run
     - not counted (5,561 hold buffers)
     - ``join_partition_tree.rst``
   * - p6
     - ``join_partition``, chains by clock gate, HB hold cells
     - global route, stopped
     - +9.8 (tree)
     - 0
     - +10.0
     - not converging
     - not run
     - not counted (173 hold cells)
     - ``join_partition_tree.rst``
   * - p7
     - ``join_partition``, location chains, HB hold cells
     - global route, stopped
     - +9.5 (tree)
     - 0
     - +10.0
     - not converging
     - not run
     - 30,897 instances with taps (4,990 hold cells)
     - ``join_partition_tree.rst``
   * - p8
     - ``join_partition``, chains reordered leaf by leaf
     - clock tree, probe at 0.10 derate
     - +9.8 (tree)
     - 0
     - +10.0
     - 0 at 0.10, not converging at 0.25
     - not run
     - 24,900 (1,105 hold cells)
     - ``join_partition_tree.rst``
   * - p9
     - ``join_partition``, first routed
     - GDS, sign-off
     - -86.7 (routed, extracted)
     - -1,950
     - -17.0 at FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,212 synthesised
     - ``join_partition_route.rst``
   * - p10
     - ``join_partition``, directory-mouth blockage
     - detailed route, stopped
     - -39.3 (global route)
     - -72.3
     - not read
     - 0
     - 88 at iteration 7 (p9: 448)
     - not counted
     - ``join_partition_route.rst``
   * - e3
     - ``join_engine``, views after p9's tree
     - clock tree
     - +12.2 (tree)
     - not read
     - +7.9
     - not run
     - not run
     - 8,061 hold buffers
     - ``join_engine_top.rst``
   * - e4
     - ``join_engine``, views after p9's global route
     - clock tree, failed
     - +0.7 (tree)
     - not read
     - -17.1
     - not run
     - not run
     - 11,447 hold buffers, stopped
     - ``join_engine_top.rst``
   * - e5
     - ``join_engine``, HB hold cells
     - GDS (no sign-off run)
     - +4.6 (global route)
     - 0
     - +10.0
     - 0
     - 6 router markers after 64 iterations (``Rect Only`` on a trunk net)
     - 619 hold cells
     - ``join_engine_top.rst``
   * - p11
     - ``join_partition``, fixes of p9 (``join_partition_route.rst``)
     - GDS, sign-off
     - -55.9 (routed, extracted)
     - -2,346
     - -1.8 at FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,933 placed, 55.7% utilisation
     - ``join_partition_route.rst``
   * - e6
     - ``join_engine``, p11's views, chains ending on spine flops, trunk without double width
     - GDS, sign-off
     - -818 (16 ``scan_in`` wires); every other path met (routed, extracted)
     - -7,138
     - met in every mode and corner
     - 0
     - 0 router markers, DRC and LVS pass
     - 49,804 placed, 2,937 hold cells
     - ``join_engine_top.rst``
   * - p12
     - ``join_partition``, ECO round 1 on p11 (116 leaf nets split)
     - GDS, sign-off stopped after timing
     - -63.2
     - -4,932
     - -39.0 at FF
     - 0
     - 0 router markers
     - 305 leaf buffers, 148 hold buffers
     - ``join_partition_eco.rst``
   * - p13
     - ``join_partition``, ECO round 2 on p12
     - GDS, sign-off
     - -110.5
     - -6,358
     - -20.0 at FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,621 placed, 56.1% utilisation
     - ``join_partition_eco.rst``
   * - e7
     - ``join_engine``, ECO round on e6 (slew, hold)
     - detailed route, stopped (DRT-1231)
     - +7.8 (estimated)
     - 0
     - +10.0 (estimated)
     - not read
     - stopped in iteration 3
     - 255 hold buffers, 35 slew buffers
     - ``join_engine_top.rst``
   * - p14
     - ``join_partition``, ECO round 3 on p13 (cell swaps for setup, hold buffers)
     - GDS, sign-off
     - -42.6
     - -663
     - +8.5 at FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,850 placed, 56.2% utilisation
     - ``join_partition_eco.rst``
   * - p15
     - ``join_partition``, one clock gate copy for each cluster of about 20 gated registers, no ECO
     - GDS, sign-off
     - -48.1
     - -424
     - +3.8 at FF
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,684 nets, 73,802 instances with fill
     - ``join_partition_gate_copies.rst``
   * - e8
     - ``join_engine``, new grid and bumps, slew limit at the partition pins, tkeep flops kept apart; grid built again on the routed top; signed off with p15
     - GDS, sign-off
     - -32.1
     - -171
     - -10.8 at FF
     - not read
     - 0 router markers, DRC and LVS pass
     - 41,333 synthesised, 51,295 placed in the spine
     - ``join_engine_top.rst``
   * - p16
     - ``join_partition``, closure ECO round 1 on p15: every signal net routed again from a fresh global route, touched nets estimated from global routes, clock buffers off rail ends
     - GDS, sign-off
     - -11.3
     - -26
     - -20.6 at FF
     - 0 (global route in the ECO)
     - 0 router markers, DRC and LVS pass
     - 27,933 placed, 56.3% utilisation
     - ``join_partition_eco_reroute.rst``
   * - p17
     - ``join_partition``, closure ECO round 2 on p16: repaired against p16's extraction, clock wires kept, 15 ps hold and 20 ps setup margin
     - GDS, sign-off
     - +9.3
     - 0
     - +10.2
     - 0 (global route in the ECO)
     - 0 router markers, DRC and LVS pass
     - 28,229 placed, 56.4% utilisation
     - ``join_partition_eco_reroute.rst``
   * - e9
     - ``join_engine``, RTL register names kept, reset synchroniser clocked 60 ps early, ``scan_clk`` port buffer, 35% slew margin, hold mend; signed off with p16, then with p17
     - GDS, sign-off
     - -0.9
     - -2
     - -20.6 at SS, met at FF
     - not read
     - 0 router markers, DRC and LVS pass
     - 40,221 synthesised, 52,580 placed in the spine
     - ``join_engine_top.rst``
   * - p18
     - ``join_partition``, closure ECO round 3 on p17 with untouched wires kept: memory clock pins on a copy of their leaf buffer, late leaf moved, slew 10% under the limit; neighbours' clock nets routed again
     - GDS, sign-off
     - met
     - 0
     - -27.0 at FF (272 endpoints)
     - 0 (global route of touched nets)
     - 0 router markers, DRC and LVS pass
     - 6 cells more than p17
     - ``join_partition_eco_mend.rst``
   * - p19
     - ``join_partition``, round 3 as committed: neighbours' clock nets kept, slew 30% under the limit; not handed off
     - GDS, sign-off
     - -24.5
     - -54
     - met
     - 0 (global route of touched nets)
     - 0 router markers, DRC and LVS pass
     - 43 cells more than p17
     - ``join_partition_eco_mend.rst``
   * - p20
     - ``join_partition``, closure ECO round 4 on p19: setup repaired with a 15 ps margin, untouched wires kept; the hand-off, SIGNOFF PASS
     - GDS, sign-off
     - +1.5
     - 0
     - +6.2 (FF)
     - 0 (global route of touched nets)
     - 0 router markers, DRC and LVS pass
     - 45 cells more than p17
     - ``join_partition_eco_mend.rst``
   * - e10
     - ``join_engine``, closure ECO round 1 on e9 with untouched wires kept: constraints read after the SPEF, ``scan_out[4]`` buffered, 8 ps setup and 5 ps hold margin; signed off with p17
     - GDS, sign-off
     - met
     - 0
     - met
     - 0 (global route of touched nets)
     - 0 router markers
     - 58 cells more than e9
     - ``join_engine_top.rst``
   * - e11
     - ``join_engine``, ECO round 2 on e10 (slew 30% under the limit, 147 buffers); stopped in detailed routing with DRT-1231
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0 (global route of touched nets)
     - not reached
     - 160 cells changed on e10
     - ``join_engine_top.rst``
   * - e12
     - ``join_engine``, e10 with the drivers of two nets slower than 310 ps at SS swapped for their SLVT twins (no wire changed); signed off with p17
     - GDS, sign-off
     - met
     - 0
     - met
     - 0 (no routing)
     - 0 router markers, DRC and LVS pass
     - same cells as e10
     - ``join_engine_top.rst``
   * - e12 (p20)
     - ``join_engine``, e12 with its GDS merged again with p20's and signed off with p20's views; SIGNOFF PASS
     - GDS, sign-off
     - +7.0
     - 0
     - +4.4
     - 0 (no routing)
     - 0 router markers, DRC and LVS pass
     - same cells as e12
     - ``join_engine_top.rst``
   * - p21
     - ``join_partition``, ``clk`` pin at the middle of the pin edge, own four-level tree (root, quadrant, region, leaf), 304 gate copies of 16 registers
     - GDS (no closure ECO)
     - not read
     - not read
     - not read
     - not run
     - not run
     - estimated 144.4 to 186.1 ps after the pin, spread 41.7 ps; routed 135.7 to 274.7 ps, spread 139.0 ps (three regions across a store)
     - ``clock_tree.rst``
   * - e13
     - ``join_engine``, p21's interim views, trunk and H-tree of BUFx12f on M6 and M7, partition gates ICGx4
     - clock tree (estimate)
     - not read
     - not read
     - not read
     - not run
     - not run
     - partition pins 358.4 to 362.4 ps, spine flops 480.2 to 545.2 ps, 573 delay buffers
     - ``clock_tree.rst``
   * - p22
     - ``join_partition``, p21 with the leaf cells cut in empty bands beside the stores
     - GDS (no closure ECO)
     - not read
     - not read
     - not read
     - 0
     - not read
     - routed 141.6 to 224.8 ps after the pin, spread 83.2 ps
     - ``clock_tree.rst``
   * - p23
     - ``join_partition``, one branch for each store channel and two for the band above
     - GDS (no closure ECO)
     - see record
     - see record
     - see record
     - 0
     - see record
     - routed 141.5 to 201.4 ps after the pin, spread 59.8 ps
     - ``clock_tree.rst``
   * - e14
     - ``join_engine``, p21's routed views, the new trunk and H-tree
     - detailed route and extraction (no closure ECO)
     - not read
     - not read
     - not read
     - not read
     - 0
     - partition pins 346.5 to 352.7 ps, spine flops 466.5 to 566.0 ps (extracted)
     - ``clock_tree.rst``
   * - p24
     - ``join_partition``, the band above the stores in four branches, ICGx5 gate copies
     - GDS (no closure ECO)
     - -35.1
     - -183.4
     - +0.4 (FF)
     - 0
     - 0
     - routed 137.8 to 187.6 ps after the pin, spread 49.8 ps
     - ``clock_tree.rst``
   * - p23 ECO 1
     - ``join_partition``, p23 with a closure round that keeps the clock wires and routes the signal nets again (slew margin 10%)
     - ECO round, GDS
     - +13.5
     - 0
     - +9.1 (FF)
     - not read
     - 0
     - slew 334.0 ps at SS on 8 walker pins (at most 320)
     - ``clock_tree.rst``
   * - p23 ECO 2
     - ``join_partition``, a second round on p23 ECO 1 that keeps every wire it does not touch
     - ECO round (failed)
     - +20.6
     - 0
     - +9.2 (FF)
     - not read
     - 212 shorts
     - slew 331.9 ps at SS on 4 walker pins; the router stopped at 212 shorts after 64 iterations
     - ``clock_tree.rst``
   * - p24 ECO 1
     - ``join_partition``, closure round 1 on p24 (slew margin 20%, hold margin 15 ps, 349 hold buffers)
     - ECO round (stopped in detailed routing)
     - +0.9 (global routes)
     - 0
     - +15.0 (global routes)
     - not read
     - 35 markers at store 2's pins
     - stopped in iteration 14 in ``make signoff`` from a clean clone of 8477102, and again in a scratch build
     - ``clock_tree.rst``
   * - e15
     - ``join_engine``, p24's routed views, the spine balanced 10 ps short of the partitions
     - extraction (no closure ECO)
     - see record
     - see record
     - see record
     - 0
     - 0
     - insertion 558.7 ps, skew 90.7 ps over all 57,466 clk sinks with p24 inside (``make check-clock``)
     - ``clock_tree.rst``
   * - p24 ECO 1, hold margin 5 ps
     - ``join_partition``, closure round 1 on p24 with a hold margin of 5 ps (31 hold buffers, 242 cells changed)
     - ECO round (detailed routing not finished)
     - +20.5 (global routes)
     - 0
     - +5.0 (global routes)
     - not read
     - 6 markers from iteration 17 on (second try, still routing at iteration 21)
     - the first try was stopped at 8 markers in iteration 16
     - ``clock_tree.rst``
   * - p24 ECO 1, try A
     - ``join_partition``, round 1 on p24 (hold margin 5 ps) with no clock buffer moved off a rail end
     - ECO round (stopped in detailed routing)
     - not read
     - not read
     - not read
     - not read
     - 8 markers at store 2's corner from iteration 21 to 31
     - stopped at iteration 31
     - ``clock_tree.rst``
   * - p24 ECO 1, try B
     - ``join_partition``, round 1 on p24 with the memory clock buffers left by their pins
     - ECO round (stopped in detailed routing)
     - not read
     - not read
     - not read
     - not read
     - 38 markers at store 2's corner at iteration 10
     - stopped for try C
     - ``clock_tree.rst``
   * - p24 ECO 1, try C
     - ``join_partition``, try B with half the global-route room in the keep-out strips in front of the macro pins (the flow's round 1)
     - ECO round, extraction
     - -84.6
     - -7,843.1
     - +4.1 (FF)
     - 0 (global route)
     - 0 (routed clean in 8 iterations)
     - 280 cells changed; slew 404.6 ps at SS on a walker pin, 20 pins over 320 ps
     - ``clock_tree.rst``
   * - p24 r2
     - ``join_partition``, round 2 on try C (slew 30%, setup 15 ps, hold 10 ps, same strips)
     - ECO round, GDS, sign-off without the function groups
     - -24.4 (8 endpoints)
     - -87.1
     - +8.7 (FF)
     - 0 (global route)
     - 0 router markers, DRC and LVS pass
     - 1,016 cells changed, 25,783 placed; IR 0.68%, clock slew 43.5 ps at TT, port skew 24.1 ps
     - ``clock_tree.rst``
   * - p24 r3, buffering
     - ``join_partition``, round 3 on p24 r2 keeping untouched wires, with slew and setup buffering
     - ECO round, extraction
     - -27.3
     - -99.2
     - +9.5 (FF)
     - 0 (global route of touched nets)
     - 0
     - 18 cells changed, 7 buffers estimated from placement
     - ``clock_tree.rst``
   * - p24 r3
     - ``join_partition``, round 3 on p24 r2 keeping untouched wires, setup by cell swaps only (the flow's round 3)
     - ECO round, GDS, sign-off without the function groups (21 checks pass)
     - +2.1
     - 0
     - +9.3 (FF)
     - 0 (global route of touched nets)
     - 0
     - 21 cells resized, 13 changed in all
     - ``clock_tree.rst``
   * - e15 ECO 1
     - ``join_engine``, the closure round on e15 (p24's routed views), run twice
     - ECO round, stopped on markers
     - not read
     - not read
     - not read
     - 0 (global route of touched nets)
     - 2,110 markers from iteration 5 to 64 in both runs
     - 115 cells changed, 2,117 neighbouring nets routed again; e15 as routed passes the sign-off's routing check
     - ``clock_tree.rst``
   * - e15 ECO 1, full route
     - ``join_engine``, the closure round on e15 with every signal net routed again and the clock wires kept
     - ECO round, sign-off slack check
     - +6.8
     - 0
     - -0.7 (shift, FF, 1 endpoint)
     - 0 (global route)
     - 0 (routed clean in 7 iterations)
     - 115 cells changed; timed with p24's routed views
     - ``clock_tree.rst``
   * - p24 r3, make signoff
     - ``join_partition``, built from a clean clone of 1b40da1 by ``make signoff``, three closure rounds
     - sign-off
     - +2.1
     - 0
     - +9.3 (FF)
     - 0 (global route)
     - 0
     - 25,783 / 53.8%; SIGNOFF PASS, 27 checks; DEF identical to the scratch p24 r3
     - ``closure_e16.rst``
   * - e16
     - ``join_engine``, 1b40da1's top on p24 r3's views, 11 threads
     - routed, flow's timing on extraction
     - -2.8
     - not read
     - -3.2
     - not read
     - 0
     - 48,067 spine cells before the round
     - ``closure_e16.rst``
   * - e16 r1
     - ``join_engine``, closure round 1 (every signal net routed again), then the SLVT swap (no driver swapped)
     - sign-off
     - +3.4
     - 0
     - +0.6 (shift, FF)
     - 0 (global route)
     - 0 (routed clean in 8 iterations)
     - clock slew at TT 62.33 ps on 1 pin (limit 60); insertion 575.5 ps, skew 93.4 ps
     - ``closure_e16.rst``
   * - e16 r2
     - ``join_engine``, round 2 keeping every wire, on e16 r1
     - ECO round, stopped
     - +2.6 before
     - 0
     - +2.5 before
     - not read
     - stopped three times on a scan flop's SE pin without access point
     - 30 cells changed, 1,077 neighbouring nets
     - ``closure_e16.rst``
   * - e16 last
     - ``join_engine``, a round keeping every wire straight on e16, 4 threads
     - ECO round, stopped
     - -2.8 before
     - not read
     - -3.2 before
     - not read
     - stopped twice on a scan flop's SE pin without access point
     - 71 cells changed, 1,596 neighbouring nets
     - ``closure_e16.rst``
   * - e16 r1b
     - ``join_engine``, round 1 with the far-register move (present commit), then the swap
     - sign-off (slack, clocks, electrical, routing)
     - +0.8
     - 0
     - +1.4
     - 0 (global route)
     - 0 (routed clean in 10 iterations)
     - clock slew at TT 41.8 ps; insertion 574.5 ps, skew 93.3 ps; LVS, equivalence and IR pass, DRC not run
     - ``closure_e16.rst``
   * - p24 r3, release 1.0
     - ``join_partition``, rebuilt by ``make signoff`` at eede22c from a clean clone (views byte-identical to p24 r3's)
     - sign-off, recorded
     - +2.1
     - 0
     - +9.3 (FF)
     - 0 (global route)
     - 0
     - 25,783 / 53.8%; SIGNOFF PASS, 27 checks
     - ``make_signoff.rst``
   * - e16 r1b, release 1.0
     - ``join_engine``, rebuilt by ``make signoff`` at eede22c with p24 r3 (DEF and netlist byte-identical to e16 r1b's)
     - sign-off, recorded
     - +0.8
     - 0
     - +1.4 (shift, FF)
     - 0 (global route)
     - 0 (routed clean in 10 iterations)
     - 48,070 spine cells; SIGNOFF PASS, 28 checks; insertion 574.5 ps, skew 93.3 ps
     - ``make_signoff.rst``
   * - e17
     - ``join_engine`` with the mended spine, a new run of the flow with p24 r3 inside, closure round and swap
     - sign-off, SIGNOFF FAIL on electrical alone (28 passed)
     - +8.7 (flat +2.3)
     - 0
     - +1.7
     - not read
     - 0 (clean in the round's 6th iteration)
     - 48,833 spine cells; one pin at 321.1 ps slew at SS (limit 320); insertion 563.6 ps, skew 84.4 ps
     - ``spine_mend.rst``
   * - e17 split
     - ``join_engine``, e17 with a repeater on each of the two nets still over 310 ps, split nets routed alone
     - detailed route, stopped at its marker check
     - +7.3 (placement estimates for the split nets)
     - not read
     - +1.7
     - not read
     - 70 router markers, M1 spacing at kept clock wires, already seen before any edit
     - 2 repeaters added
     - ``slew_split.rst``
   * - e18
     - ``join_engine``, e17's routed base, closure round with 19 long nets buffered on its new global route, then the swap (no driver changed)
     - sign-off, SIGNOFF PASS, 29 checks
     - +10.8 (flat +2.3 inside a partition)
     - 0
     - +3.0
     - 0
     - 0 (clean in the round's 8th iteration)
     - 48,852 spine cells; worst signal slew 288.5 ps at SS; insertion 563.4 ps, skew 84.6 ps
     - ``route_slew.rst``
   * - e19
     - ``join_engine`` with the presetn mend, a new run of the flow from synthesis with p24 r3 inside, closure round (19 long nets buffered) and swap (no driver changed)
     - sign-off, SIGNOFF PASS, 29 checks, in the third full run (the first two failed ``levels`` alone on a stale partition verdict); release bars PASS at both levels
     - +7.0 (flat +2.3 inside a partition)
     - 0
     - +5.3
     - 0
     - 0 (clean in the round's 9th iteration)
     - 48,743 spine cells; worst signal slew 291.9 ps at SS; insertion 563.5 ps, skew 83.0 ps
     - ``presetn_fault.rst``

Two records are not flow runs: ``mutants.rst`` (bench runs and proofs for the mutants that survived release 1.0) and ``handoff.rst`` (hand-off views and the Liberty read-back).
