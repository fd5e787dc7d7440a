Partition closure ECO with every net routed again (p16, p17)
============================================================

p15 was signed off with setup -48.1 ps, clock slew 185.7 ps on 9 pins, signal slew on 48 pins and an IR drop of 0.819% against the partition's 0.8% share. Its first ECO round had stopped twice in detailed routing with DRT-1231 on pins of cells that had not moved (``join_partition_gate_copies.rst``).

Causes
------

Three things came out of reading p15 in OpenROAD with its extracted SPEF.

- The ECO repaired against wrong numbers. Nets that a repair touched lost their extracted parasitics and fell back on wire-load models (EST-0027), so round 1 read +26.5 ps where nothing had been routed. On p15 as routed, the worst setup slack reads +18.1 ps on placement estimates, -32.1 ps on a fresh global route and -48.1 ps extracted. Placement estimates miss the detours around the stores, which block M2 and M4 for 84 um from the south edge.
- The worst clock slew was one leaf (``clknet_leaf_44_clk_regs``) whose driver stands west of store 1 and whose sinks stand on both sides of it, so its wire went round the macro.
- The IR hot spot was a single rail. The row at y = 87.21 um in the channel between stores 2 and 3 starts at x = 110.6 um, east of the M5 strap at 109.5 um, so its first 4 um are fed from one side only, and the leaf buffer ``clkbuf_leaf_24_clk_regs`` stood on that end. The rails above and below read a tenth of its drop::

    fail drop/VDD: 0.81857 % (at most 0.8), 5.73 mV at clkbuf_leaf_24_clk_regs (111.564, 87.21)

Fix
---

``flow/scripts/eco.tcl`` now takes the wires off every signal net, routes the whole block globally again, estimates every net from its global route and then puts the extracted SPEF back, so that a net keeps its extraction until a repair touches it and is then estimated from its global route. The detailed router then routes every signal net from its guide, which avoids the access-point failures. Clock buffers that stand on a rail beyond its last M5 strap move along their row to just inside it (``ECO_RAIL_NET``). Two crashes on the way were mended: ``insert_buffer`` stopped with a floating-point exception until ``detailed_placement`` had run once, and the repair's incremental global routes stopped with GRT-0232 while the old wires were still in place.

Round 1 (p16) on p15::

    eco: wires removed from 28684 nets
    eco: 15 leaf clock nets split by 40 buffers
    eco: 9 clock buffers moved off rail ends
    eco: 686 cells new, resized or moved
    eco: after repair, on global-route estimates for the touched nets
    worst slack max 2.6
    worst slack min 10.0

Detailed routing took about 1 h 15 min at six threads and left no marker. The sign-off of p16 passed IR drop (0.52%, 3.66 mV, at 32.65 mW), DRC, LVS, routing, equivalence, the RTL comparison, the benches and mutants. Setup improved to -11.3 ps on 9 endpoints, signal slew to 9 pins (worst 333 ps), but hold fell to -20.6 ps at FF on 10 endpoints (a memory write-data input and scan hops), and 2 clock pins of leaf 13 read 94.5 ps of slew at TT::

    fail setup/func/SS: -0.011329 ns (at least 0), u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN to u_walker/compare_key[24]$_DFFE_PN_/D; 9 of 12185 endpoints miss
    fail hold/func/FF: -0.020611 ns (at least 0), u_directory/near_word[55]$_DFF_P_/QN to g_directory[0].u_directory_macro/u_macro/wdata_in[55]; 10 of 12185 endpoints miss
    fail slew/func/TT: 94.494 ps (at most 60), u_walker/pending[0]$_SDFF_PN0_/CLK; 2 of 5561 pins over

Round 1 had repaired hold to +10 ps on estimates while the whole tree was routed again, so round 2 repairs against p16's extraction, keeps the clock nets' wires unless a repair touches them, splits no leaf, and uses 15 ps of hold and 20 ps of setup margin (``PARTITION_ECO_2_ARGS``). It leaves leaf 13's wire as it is.

Round 2 (p17) on p16::

    eco: before
    worst slack max -11.3
    worst slack min -20.6
    eco: wires removed from 27700 nets
    eco: 0 leaf clock nets split by 0 buffers
    eco: 1 clock buffers moved off rail ends
    [INFO RSZ-0038] Inserted 10 buffers in 7 nets.
    [INFO RSZ-0051] Resized 33 instances: 2 up, 0 up match, 0 down, 31 VT
    [INFO RSZ-0032] Inserted 75 hold buffers.
    eco: after repair, on global-route estimates for the touched nets
    worst slack max 19.8
    worst slack min 15.0

Detailed routing took 2 h 26 min, since it shared the machine with the top's run and sign-off, and left no marker. The sign-off of p17 passed setup and hold in every mode and corner (36 of 36 items), with IR drop, DRC, LVS, equivalence and the RTL comparison. Clock slew stayed on leaf 13's 2 pins (94.6 ps), as expected with its wire kept, and signal slew rose to 13 walker pins (359 ps). p17 is the hand-off: the views, the top's sign-off and the own checks read ``build/join_partition/eco_2``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps, endpoints)
     - Hold (ps)
     - Clock slew at TT
     - Signal slew at SS
     - IR drop
   * - p15, no ECO
     - -48.1 (39)
     - +3.8 at FF
     - 185.7 ps, 9 pins
     - 359 ps, 48 pins
     - 0.819%
   * - p16, round 1
     - -11.3 (9)
     - -20.6 at FF (10)
     - 94.5 ps, 2 pins
     - 333 ps, 9 pins
     - 0.52%
   * - p17, round 2
     - met
     - met
     - 94.6 ps, 2 pins
     - 359 ps, 13 pins
     - 0.56%

