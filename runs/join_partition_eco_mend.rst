Partition closure ECO round 3, routing only what it touches (p18, p19)
======================================================================

p17 passed setup and hold everywhere but left two open items: 2 walker registers of leaf 13 at 94.6 ps of clock slew at TT (limit 60 ps) and 13 walker and BIST pins at up to 359 ps of signal slew at SS (limit 320 ps). Its clock also spread from 282 to 416 ps at SS over the 5,567 register and memory clock pins, which sets most of the flat skew over both levels.

Causes
------

Read on p17 with the sign-off's SPEF:

- Leaf 13 (a BUFx24) drives 20 registers and both clock pins of directory memory 0, 25 fF each. The memory pins sit 11 um south of the buffer, and the two walker registers between them see the slew of that load through the wire (103.8 ps at SS, 94.6 ps at TT).
- The latest registers were 8 walker ``compare_key`` flops under the two buffers that round 1 had split off leaf 44. Leaf 44's buffer sits at the far west end of its level-2 net, where its input slew is 161 ps, and one of the two split buffers stood 27 um east of it. They arrived at 390 and 416 ps, where the 99th percentile of all pins is 354 ps.
- The signal slew misses were long nets with small drivers: a BUFx2 driving 82 um back west to four walker pins, and a BUFx3 driving 40 um to the BIST checkers of stores 0 and 1.

Fix
---

A third round of ``flow/scripts/eco.tcl`` (``PARTITION_ECO_3_ARGS``) keeps every wire that it does not touch (``ECO_KEEP_SIGNAL_WIRES``), so that the rest of the block keeps p17's routing and extraction. Two new steps act on the clock:

- A leaf that clocks a memory and whose registers see more than 80 ps of slew at SS gets a copy of its buffer on the same input net, placed by the memory, which takes over the memory's pins (``ECO_MEMORY_LEAF_SLEW``). The memory stays at the same depth of the tree.
- A leaf buffer whose registers arrive more than 5 ps after the 99th percentile moves to the nearest leaf net of the same ungated branch that brings them under it, and a buffer left as the only load of its parent is taken out (``ECO_LATE_CLOCK_MARGIN``).

Touched nets are estimated from placement, since the global router skips nets that still have wires, and are routed again afterwards. The signal nets of cells within 1 um of a changed cell are routed again as well, against the access-point failures (DRT-1231) of earlier incremental routes, and a route that still stops on one is started again with that cell's nets taken off (``ECO_ROUTE_ATTEMPTS``). Two problems of the session order were mended on the way: the resizer refused to run after the odb edits (EST-0104) until the parasitics were estimated again, and the constraints must be read after the SPEF, since the port budgets are measured when the SDC is read.

The round's log on p17::

    eco: 99th percentile of register clock arrival 354.2 ps
    eco: eco1_leaf_4225_15461 (416.3 ps) moves from clknet_leaf_44_clk_regs to clknet_leaf_33_clk_regs (about 354.1 ps)
    eco: eco1_leaf_4225_05460 taken out, its loads join clknet_leaf_44_clk_regs
    eco: clknet_leaf_13_clk_regs (103.8 ps) gives 2 memory pins to eco3_memory_leaf_4265

Run p18: neighbours' clock nets routed again
--------------------------------------------

The first run repaired slew 10% under the limit (9 nets, 5 buffers) and routed again the wires of 331 nets around 7 changed cells, clock nets among them. Detailed routing took 1 h 5 min and left no marker. The sign-off passed the clock checks (leaf 13 closed; only the stale pending row failed), but hold failed at FF on 272 endpoints, worst -27.0 ps into store 2's address::

    fail hold/func/FF: -0.027046 ns (at least 0), u_walker/g_pending[2].stored_address[5]$_DFF_P_/QN to g_store[2].u_store_macro/u_macro/addr_in[5]; 272 of 12185 endpoints miss, by 4.431 ns in all
    fail slew/func/SS: 11 pins over; worst u_walker/_6798_/B 0.3539 ns (at most 0.32), g_store[0].u_bist_check/_238_/B 0.3326 ns (at most 0.32)

The level-2 tree net above leaf 24 (``clknet_2_3_0_clk_regs``) had been among the neighbours' nets. Routed again, its wire grew from 25.1 to 28.8 fF, and leaf 24's input arrived 31 ps later at FF (204.6 against 173.4 ps), so store 2, which leaf 24 clocks, captured late. The slew misses were nets that the repair had buffered on placement estimates: a rebuffered walker net of 79 um came out at 354 ps. The round now keeps the neighbours' clock nets (unless ``ECO_NEIGHBOUR_CLOCK_NETS`` is set) and repairs slew 30% under the limit. A second run with these settings routed clean in 1 h 24 min and was then lost: the script was edited while it ran, and OpenROAD, which reads a script as it goes, stopped on a stray brace before writing the database. Each round now runs from a copy of the script in its own folder.

Run p19: neighbours' clock nets kept
------------------------------------

p19 is the round as it now stands, run on p17 from a copy of the script. The repair buffered 80 nets (41 buffers) against the 30% slew margin and added 2 hold buffers, and the signal nets of 1,537 neighbours were routed again with their clock nets left alone. Detailed routing took 1 h 12 min (9,089 violations after the first pass, none at the end).

The sign-off of p19 passed hold in every mode and corner and the clock checks, and cut signal slew to 1 pin at 322.2 ps, but setup at SS in func failed on 10 endpoints::

    fail setup/func/SS: -0.024496 ns (at least 0), u_walker/read_address[0]$_DFFE_PP_/QN to g_store[1].u_store_macro/u_macro/we_in; 10 of 12185 endpoints miss, by 0.05434 ns in all
    fail slew/func/SS: 1 pins over; worst u_walker/_6905_/A2 0.3222 ns (at most 0.32)

The failing paths run from the walker's read address through its pair logic to store 1's write enable, and pass through several of the buffers that the slew repair placed on estimates. The round's setup check ran on placement estimates for those nets and found nothing to repair. The clock spread over the 5,567 register and memory clock pins fell from 282.1 to 416.3 ps in p17 to 282.5 to 359.6 ps at SS. With p19's netlist and SPEF in every instance of e10, ``make check-clock`` read 745.3 ps of insertion and 89.4 ps of skew over all 57,466 ``clk`` sinks (794.6 and 135.4 ps with p17), so the skew target is met once a round on p19 also meets setup::

    partition registers     44488      609.4      688.4      737.8
    all                     57466      607.4      696.8      745.3
    insertion delay 745.3 ps (at most 600), skew 89.4 ps (at most 100)

p17 stayed the hand-off, since setup counts for more than slew.

Run p20: setup repaired on p19
------------------------------

Round 4 (``PARTITION_ECO_4_ARGS``, ``make partition-eco-4``) repairs setup on p19 with a 15 ps margin and the other wires kept. It read p19 as p19's sign-off did, resized 9 cells, swapped the pins of 2 and added 2 hold buffers, and moved one clock buffer off a rail end::

    eco: before
    worst slack max -24.5
    worst slack min 2.5
    eco: 1 clock buffers moved off rail ends
    [INFO RSZ-0094] Found 36 endpoints with setup violations.
    [INFO RSZ-0051] Resized 9 instances: 2 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 8 cells new, resized or moved

Detailed routing took 59 min (3,029 violations after the first pass, none at the end). The sign-off of p20, run into a folder of its own with p17's pending rows still in place, passed 27 checks: setup and hold in every mode and corner (36 of 36), slew and capacitance (worst 314.4 ps at SS on a walker pin), the clock checks (leaf 13 closed), IR drop (0.70% on VDD, at the memory leaf's new buffer, against p17's 0.56% and the partition's 0.8% share), DRC, LVS, routing, equivalence, the benches and mutants. Its only failures were the two pending rows of p17, under which nothing fails any more::

    fail pending/*: nothing fails under the pending row join_partition:clocks: remove the row
    fail pending/*: nothing fails under the pending row join_partition:electrical: remove the row

With p20's netlist and SPEF in every instance of the top (e12), ``make check-clock`` read 745.3 ps of insertion and 89.4 ps of skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold
     - Clock slew at TT
     - Signal slew at SS
     - Clock spread at SS (ps)
   * - p17, round 2 (hand-off)
     - met (+9.3)
     - met (+10.2)
     - 94.6 ps, 2 pins
     - 359 ps, 13 pins
     - 282.1 to 416.3
   * - p18, round 3 with neighbours' clocks routed again
     - met
     - -27.0 ps at FF (272)
     - met
     - 354 ps, 11 pins
     - 282.1 to 390.5 (flow's SPEF)
   * - p19, round 3
     - -24.5 ps (10)
     - met
     - met
     - 322 ps, 1 pin
     - 282.5 to 359.6
   * - p20, round 4
     - met
     - met
     - met
     - met
     - 282.9 to 361.5

p20 as the hand-off
-------------------

p20 then became the hand-off (``PARTITION_FINAL`` is round 4). Its views were written one corner a session, with a mean late clock arrival of 254 ps against p17's 253 ps, and the top's GDS was merged again with its layout. The sign-off of the partition, with p17's two pending rows removed, passed::

    PASS  slack        36 of 36 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 60 s
    PASS  ir           2 of 2 items passed, 952 s
    SIGNOFF PASS join_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +1.5 ps at SS in func, hold +6.2 ps at FF, clock skew 71.0 ps, clock slew 55.9 ps at TT, IR drop 0.70% (4.87 mV), 28,274 placed cells with 22,241 logic cells, utilisation 56.5%, power 32.7 mW.

