Top clock tree and routing (runs e3 to e5)
==========================================

These runs took ``join_engine`` from synthesis through the clock tree, with the spine's scan flops swapped after the floorplan (13,021 flops; the 12 synchroniser flops stay plain) and 16 chains stitched after global placement, each of 813 or 814 spine flops ahead of one partition chain.

Run e3: first tree
------------------

e3 read interim partition views written from the partition's database after its tree (p9's ``4_cts.odb``, placement parasitics, mean partition latency 204 ps). The trunk script and the balance in ``post_cts.tcl`` reported::

    post cts: 72 groups from 433.4 to 805.0 ps
    post cts: 286 delay buffers, groups now 794.6 to 814.8 ps

A separate measurement of the clk arrival alone gave the partition clock pins 415 ps and the spine flops 560 to 708 ps. The 805 ps target was not a clock latency. In the flow's mode ``scan_mode`` is free, and its input delay reaches the clock pins through the test mux's select, so the pin's largest arrival was a data arrival (600 ps at ``u_partition_3/clk`` against 401 ps of clock). The balance now holds ``scan_mode`` at 0 while it measures. The path to the partition pins was 50 ps in the RVT test mux, about 330 ps in ten BUFx12f stages 100 um apart and 25 ps in the station clock gate. SLVT muxes and stages 150 um apart brought the pins to 375 ps. BUFx24 stages were slower (422 to 436 ps), because their input load costs more than their drive gains. Each station's flop tree is also split into its leaves for the balance, since the root of one tree spread from 266 to 367 ps. On e3's placement this gave a target of 579 ps, with spine flops from 568 to 591 ps.

Run e4: hold repair
-------------------

e4 read the partition views written after p9's global route (mean partition latency 288 ps, against 272 ps on the routed p9), so that the top could start while the partition was in detailed routing. The two views have the same abstract. The balance put 226 groups on a 705 ps target with 1,623 delay buffers. The hold repair then stopped at its buffer limit::

    final | 0 | 11447 | 0 | +0.5% | -17.077 | -2944.497 | g_station[1].u_station/lane_out_hash[60]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Run e5: HB hold cells
---------------------

e5 repeated e4 with setup repaired first and the HB delay cells freed for the hold repair, as in the partition. Hold closed with 619 cells::

    [INFO RSZ-0032] Inserted 619 hold buffers.
    worst slack max 0.2
    worst slack min 5.4

Global routing had no overflow (14.9% of the resources used), and the repair after it ended at +4.6 ps of setup and +10.0 ps of hold. The first detailed-route pass left 21,862 violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Balance target (ps)
     - Delay buffers
     - Hold cells
     - Setup / hold after the tree (ps)
   * - e3
     - after p9's tree
     - 805 (with the ``scan_mode`` arrival)
     - 286
     - 8,061 BUFx2
     - +12.2 / +7.9
   * - e4
     - after p9's global route
     - 705
     - 1,623
     - 11,447 BUFx2, stopped
     - +0.7 / -17.1
   * - e5
     - after p9's global route
     - 705
     - 1,623
     - 619 HB
     - +0.2 / +5.4
   * - e6
     - p11, routed
     - about 714 (groups 714.1 to 732.1)
     - 1,295
     - 2,379
     - -5.7 / +3.6

The insertion target of 600 ps is missed at the top by design of this tree: the partition pins are reached in about 370 ps and the partitions' own trees add 272 ps. The spine flops follow the partitions, so every ``clk`` flop lands near 700 ps.

Detailed routing of e5 took 3 h 9 min beside the partition's runs and CI. Violations fell from 21,862 after the first pass to 3,293, 2,208 and 271 by iteration 3, and the router stopped at its 64th iteration with 6 left, all ``Rect Only`` on M5 at two jogs of the trunk net ``clock_west_2``, which carries the double-width rule::

    violation type: Rect Only  srcs: net:clock_west_2  bbox = (231.8880, 165.3650) - (231.9120, 165.3920) on Layer M5

Removing the wide rule from the trunk's jogs, or rerouting that net in an ECO, would clear them. The top was built on p9's partition abstract, whose pins differ from p11's, so it has to be run again on p11's views before its sign-off.

The final stage then extracted the top and merged the GDS (``runs/join_engine_routed.png``). The first merge stopped on ``fakeregfile_128x64``, which has no layout in the kit, until the top's configuration allowed the memories' cells empty as the partition's does.

Run e6: the top on p11's views
------------------------------

Run e6 rebuilt the top from synthesis on the views of the routed partition p11, with two changes. Each top chain now runs through its partition chain first and ends on a spine flop with a synchronous reset (``scan_chains.tcl``), since a partition chain ends on a flop that reset leaves alone and ``scan_out`` read unknown in functional mode in the power-off simulation. The trunk and H-tree nets keep double spacing but lose double width, which had left the ``Rect Only`` markers of e5 at their jogs (the kit allows only rectangles on M2 to M7).

After the tree, post_cts.tcl balanced 236 groups from 217.8 to 723.2 ps into 714.1 to 732.1 ps with 1,295 delay buffers, and hold repair added 2,379 cells (setup -5.7 ps, hold +3.6 ps on estimates). Global route had no overflow and ended at +4.6 ps setup and +10.0 ps hold after its repair (558 more hold cells). Detailed routing took 1 h 15 min and ended with no violation, against 3 h 9 min and 6 markers for e5. The final report renamed 27 trunk nets that carried their buffer's name, since the sign-off's netlist read stopped on ``clock_east_1`` (an instance and a net of one name).

The tree was balanced on p11's mean latency of 254 ps. The sign-off run read the views of the partition ECO (latency 266 ps after round 1, 268 ps after round 2), and the GDS merge took the ECO's layout.

Sign-off of e6 (partition views of ECO round 2): the bench, coverage, design, LVS, grid, power, macros, parasitics, corners and the SDC checks passed, and hold passed in every mode and corner. What failed:

- Setup in func at SS: -818 ps on 16 endpoints, all ``scan_in[j]`` to a partition's ``scan_in`` pin. One repair buffer drives the whole wire from the west edge to the partition (123 fF), and the pin sees 1.95 ns of slew. The chains' new order puts this wire straight from the port to the partition, where e5 had a spine flop beside it.
- Signal slew at SS on 231 pins (470 ps against 320 ps), in the stations.
- Clock slew at TT on 2 pins (75 ps against 60 ps), in station 0's result buffer.
- The RTL comparison: synthesis keeps one flop for the 16 equal ``m_axis_tkeep`` bits of each record, so from random start states the RTL's 16 copies differ from the netlist's one (30 outputs, 16 next states).
- Crossings had no entries in the configuration yet (now listed), and 32 inputs that the RTL never reads (low APB address and unused write-data bits) have no allowance.

The sign-off was run again with the views and GDS of p14 (the GDS merge repeated, since LVS compares the partition's cell with its library), after the partition's own run had finished, because the top reads that run's power and verdict at its start. It passed 22 checks (DRC, LVS, routing, equivalence, crossings, structure, grid, power, macros among them) and gave the same open items: setup -816 ps on the ``scan_in`` wires, 232 slow station pins, 2 clock pins at 75.3 ps, IR drop 3.27% on VDD, 3.34% on VDD_JN and 3.62% on VSS at 286.1 mW, the RTL comparison and the random-start gate runs.

With e6 routed and p13's netlist in each partition, the power-off simulation passed: joins matched the reference before and after the rail cycle, 0 of 13,041 spine flops went unknown, and no top output was unknown. It passed again with p14's netlist, as did the scan shift simulation of all 16 chains (231,060 bits).

Run e7: a closure ECO round on e6, stopped
------------------------------------------

One round of ``flow/scripts/eco.tcl`` ran on e6's routed top with no clock split and 10 ps margins, in the flow's own SDC mode, to buffer the ``scan_in`` wires and the slow station nets. It found 261 slew violations and repaired them with 182 resized cells and 35 buffers on 102 nets, added 255 hold buffers, and took the wires off 2,278 nets around 1,229 new, resized or moved cells (setup +7.8 ps and hold +10.0 ps on estimates). Detailed routing then stopped in its third iteration, after about 45 minutes::

    [ERROR DRT-1231] Pin g_station\[0\].u_station/u_merge_south.u_buffer.second_data\[23\]$_DFF_P_/SE does not have access point

The pin belongs to an untouched flop, and its net is ``scan_en``, the widest net of the spine. The router's remedy, taking the wires off the nets of such pins as well and routing again, would reroute much of ``scan_en``, and there was no time for it in this run. The top's ECO stage was taken out of the flow again, so sign-off reads e6 as routed.

Run e8: grid, scan wires and register copies
--------------------------------------------

Run e8 rebuilt the top from synthesis (scripts of commit 8e0af45, on p14's views for its tree) with four changes against e6:

- The grid (``power_grid.tcl``): 2 um M8 and M9 straps 9 um apart for each net, where e6 had 1.6 um straps 13 um apart, M5 straps in the spine every 5.4 um at 0.216 um, where e6 had 0.12 um every 10.8 um, and 1.184 um M7 straps over the partitions, where e6 had 0.544 um. The bumps gained the rows 150 um either side of the spine, and each pad now feeds its straps every 2 um (``bump_sources.tcl``). On e6's database, with e6's instance powers and the sign-off's own IR scripts, the grids in between read: the extra rows and points alone 3.02% on VDD and 2.58% on VDD_JN, with the wider M8 and M9 as well 2.19% and 1.55%, then with M5 0.312 um at 10.8 um 1.63% on VDD, 0.408 um at 10.8 um 1.51%, 0.216 um at 5.4 um 1.27%, and with the wide M7 1.37% on VDD_JN and 1.20% on VSS. e6's VDD drop sat in the spine's edge rows, which the tree fills with delay buffers.
- ``set_max_transition 320`` in the SDC, so the partitions' input pins, whose views have no limit, get the library's, and 20% slew and capacitance margin in placement repair.
- ``keep_registers.tcl``, which splits the ``m_axis_tkeep`` and merge-buffer data registers into kept one-bit flops before synthesis (30 more flops).
- Outside shift, ``scan_in`` now has no budget and counts from the registers' mean arrival, and its wire bound counts the capture clock's latency too (set after the run; only the sign-off reads it).

After the tree, post_cts.tcl balanced 231 groups from 217.4 to 738.3 ps into 729.2 to 746.8 ps with 1,361 delay buffers, and the repairs added 2,663 and 1,313 hold cells. Detailed routing took 1 h 18 min and left no marker. The GDS was merged again with p15's layout for the sign-off, which read p15's views (latency 251 ps, where the tree was balanced on p14's 268 ps).

The first sign-off of e8 (constraints of commit 8e0af45) passed IR drop (VDD 1.32%, VDD_JN 1.40%, VSS 1.21% at 292.7 mW) and clock slew, and left signal slew on 7 pins, where e6 had 232. It also found three faults of its own making. The ``scan_in`` ports, now counted from the port's clk edge, read -488 ps of hold into the partitions' ``scan_in`` pins, since the capture clock arrives about 700 ps later. The ``sdc`` check wanted a budget for ``scan_in`` in off, where the partitions' clocks are stopped and nothing times it. And the deck found 394 markers of M7.W.2 on the 1.184 um M7 straps over the partitions::

    fail rule/M7.W.2: 394 of 'Max. horizontal width of M7 : 640nm' at (237.67, 78.21) in join_engine ...

In func, ``scan_in`` now counts from the registers' mean arrival with a zero delay, and its 1 ns bound counts the capture clock's latency, and off keeps the input stream's budget (commit 13e71f5). The M7 straps became 0.608 um, inside the old straps' footprint, and ``grid_eco.tcl`` built the whole grid again on e8's routed database (``pdngen -ripup`` and ``pdngen``, 15 seconds) before the GDS was merged again. The final stage now runs that script on every routed top.

The final sign-off of e8 (constraints of commit 13e71f5, p15's views and GDS, after p15's own run) ended SIGNOFF OPEN with 25 checks passed, DRC, LVS, routing, IR drop (VDD 1.32%, VDD_JN 1.57%, VSS 1.24% at 292.7 mW), clocks (clock slew at most 38.4 ps), sdc, constrained, crossings, equivalence, bench, gate-level bench and mutants among them. The narrower M7 raised VDD_JN from 1.40% to 1.57%. Open:

- Setup -32.1 ps in func and off on 14 endpoints, from ``u_control/u_clk_reset.reset_out_n`` to station 2's result-buffer ``capture`` registers, and hold -2.9 ps at SS and -10.8 ps at FF in every mode on 46 result-buffer and merge paths. e6 met hold everywhere.
- Signal slew on 7 pins (``scan_out[7]`` at 375 ps), and ``scan_clk`` reaches the test clock mux without a port buffer.
- The RTL comparison: every output now matches, and 13 register next states differ, in dispatch (``go``, ``credit``) and station 2's merge-buffer data bits 96 to 98.
- Levels: p15's own run failed IR drop (0.819% against 0.8%).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock slew pins over
     - Signal slew pins over
     - IR VDD / VDD_JN / VSS (%)
     - Insertion / skew (ps, flat)
   * - e6 with p14
     - -816 (scan_in)
     - met
     - 2
     - 232
     - 3.27 / 3.34 / 3.62
     - 870.1 / 206.1
   * - e8 with p15
     - -32.1
     - -10.8
     - 0
     - 7
     - 1.32 / 1.57 / 1.24
     - 806.9 / 150.5

Run e9: RTL names, reset synchroniser lead, scan_clk buffer
-----------------------------------------------------------

e9 was built from synthesis with the scripts of commits 7fe117e and 4e71aef, on p15's views for its tree (latency 251 ps), and signed off with p16's views and GDS. Its changes against e8:

- ``keep_registers.tcl`` maps the dispatch ``credit`` array to one five-bit register a partition (synthesis had packed it into two 20-bit words named after the words), and keeps the eight merge buffers as modules of their own, since ``opt_dff`` folds a flop with a constant input into that constant even when it is kept, and station 3's partition field is constant. On the synthesised netlist the sign-off's ``rtl`` check then passed with 13,087 of 13,091 next states proved and 4 CRC points on random cycles.
- ``post_cts.tcl`` clocks the last stage of the clk reset synchroniser from the point of its leaf's delay chain that arrives 60 ps earlier (``ENGINE_RESET_LEAD``): ``post cts: clk reset synchroniser from 720.6 to 664.2 ps``.
- ``clock_tree.tcl`` gives ``scan_clk`` a BUFx12f beside the two test clock muxes.
- Placement repair keeps 35% of the slew limit spare (20% in e8).
- ``hold_mend.tcl`` gives a load pin that the hold repair leaves short a chain of delay cells of its own, after the tree and after the repair on global routes, where setup leaves room at SS.

Two tries at larger margins came first. With 30 ps of setup margin and 25 ps of hold margin, and then with none and 20 ps, the hold repair after the tree found 18,031 and 17,083 endpoints and stopped about 59 ps short (RSZ-0064) on a scan hop from the clamp enable flop to a station lane register and on the ingress lane registers' input paths, whose setup left no room for delay at SS. With e8's margins (none and 10 ps) it found 4,458, inserted 2,754 buffers and ended at +2.4 ps. After the repair on global routes the mend gave 149 pins a delay cell each, and the flow read -21.7 ps setup and +7.7 ps hold on global-route estimates. Detailed routing took 1 h 24 min and left no marker.

The sign-off of e9 with p16 inside passed the RTL comparison (its only failure was the stale pending row), the port buffers, clock slew, IR drop (VDD 1.23%, VDD_JN 1.58%, VSS 1.24%), DRC of the routed top, LVS, crossings and the benches. Open::

    fail setup/func/SS: -0.000927 ns (at least 0), m_axis_tready to u_egress/m_axis_tkeep[28]$_SDFFE_PN0P_/D; 4 of 30930 endpoints miss
    fail hold/func/SS: -0.02057 ns (at least 0), g_station[0].u_station/u_merge_north.u_buffer/head_data[49]$_DFF_P_/QN to u_egress/u_buffer_north.second_data[49]$_DFF_P_/D; 36 of 30918 endpoints miss
    fail slew/func/SS: 1 pins over; worst scan_out[4] 0.3659 ns (at most 0.32)

Hold now fails at SS and TT and is met at FF. The 36 paths run from station 0's north merge buffer to the egress buffer, which hang on different branches of the tree below ``clock_north_2``. The worst one has 97 ps of data path (clock to output and one inverter), its launch clock arrives 605 ps early and its capture clock 728 ps late, and only 13.9 ps of that comes back as common path.

Once p17 had passed its own timing, e9's GDS was merged again with p17's and the top was signed off once more with p17's views (latency 253 ps against p16's 251). The top's own figures did not move: setup -0.9 ps on the same 4 endpoints, hold -20.6 ps at SS on the same 36, and ``scan_out[4]`` at 366 ps.

Run e10: closure ECO round on the routed top
--------------------------------------------

e10 is one round of ``flow/scripts/eco.tcl`` on e9 as routed (settings in ``flow/engine/eco.mk``), which keeps the tree and every wire that it does not touch. Its first two tries stopped early. Read before the SPEF, the SDC measured the port budgets from an unannotated tree, and the repair saw 902 hold misses that sign-off does not see, the worst at registers behind the input ports; the constraints are now read after the parasitics. ``repair_design`` also left ``scan_out[4]`` alone, whose BUFx16f stood 197 um from its pin, so an output port slower than 288 ps now gets a buffer halfway along. The round's log::

    eco: before
    worst slack max 3.8
    worst slack min -20.6
    eco: scan_out[4] (124.9 ps) buffered at 98.8 138.8
    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 57 hold buffers.
    eco: 61 cells new, resized or moved
    eco: wires removed from 2206 nets of neighbouring cells

The slew printed for ``scan_out[4]`` is the one after the buffer went in (the script now prints the one before, 365.9 ps). The 8 ps setup margin allows for the flow's extraction, which read the ``m_axis_tready`` paths at +3.8 ps where sign-off read -0.9 ps. Detailed routing of the touched nets took 1 h 4 min, with 9,421 violations after the first pass and none at the end.

A second round (e11) on e10 repaired slew 30% under the limit to reach the one pin that e10 left, which gave 147 buffers on 138 nets and 160 changed cells, with the wires of 5,387 neighbours' nets taken off. Detailed routing left 24,778 violations after its first pass and stopped in its third iteration, about 1 h 10 min in::

    [ERROR DRT-1231] Pin u_hash/g_crc\[1\].u_crc/_598_/A does not have access point

The script's retry did not act, because the error that reaches Tcl carries only its code, and the pin is named only in the log. It now reads the pin from the round's log. e11 was not run again in this session, so e10 is the top's result.

e10's GDS was merged with p17's, and it was signed off with p17's views after the partition's own run had been repeated. SIGNOFF OPEN with 27 checks passed: setup and hold in every mode and corner (54 of 54 items), clock slew (41.1 ps), port skew, IR drop (VDD 1.23%, VDD_JN 1.58%, VSS 1.24%), DRC, LVS, routing, equivalence, the RTL comparison, the benches, mutants (28 of 30, 18 of 20) and coverage (99.8% and 99.7%). Open::

    fail slew/func/SS: 1 pins over; worst u_egress/m_axis_tdata[154]$_SDFF_PN0_/D 0.3301 ns (at most 0.32)
    fail join_partition: build/signoff/join_partition/report.json says OPEN

The slow pin ends a 94 um net from a BUFx2 (``place11262``) at x = 98 um to the egress register at x = 4 um. In e9 it was under the limit, since the check listed only ``scan_out[4]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold (ps)
     - Signal slew pins
     - Insertion / skew (ps, check-clock)
   * - e9 with p17
     - -0.9 (4 endpoints)
     - -20.6 at SS (36)
     - 1 (``scan_out[4]``, 366 ps)
     - 790.2 / 135.3
   * - e10 with p17
     - +7.0
     - +4.4
     - 1 (330 ps)
     - 794.6 / 135.4

Run e12: SLVT twins for two slow drivers
----------------------------------------

e12 is e10 with a stage after the round (``flow/engine/slew_swap.tcl``, ``make engine-eco``) that swaps the driver of every net slower than 310 ps at SS for its SLVT twin. The twin has the same footprint and pins, so no wire changes, and the stage makes only the extraction and the GDS again::

    slew swap: place15690 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, 317.5 to 304.4 ps
    slew swap: place11262 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, 330.1 to 312.4 ps

The sign-off of e12 with p17 inside met slew, capacitance and port buffers in every mode and corner (the electrical check's only failure was the stale pending row), and setup and hold in every mode and corner (54 of 54 items). It also passed DRC, LVS, IR drop (unchanged), routing, the benches, mutants (28 of 30, 18 of 20) and coverage: 27 checks in all. The top is then open only on ``levels``, which follows the partition::

    SIGNOFF FAIL join_engine (not signed off): 27 passed; failed: electrical; open: levels

The own scripts check-slvt, check-clock and flat-timing, run again on e12 with p17, gave e10's figures (SLVT 16.2% in all, skew 135.4 ps, shift hold at SS below zero by less than 0.05 ps on one input path).

e12 with p20 inside
-------------------

Once p20 became the partition's hand-off, e12's GDS was merged again with p20's layout, and the top was signed off with p20's views (mean late clock arrival 254 ps, p17's 253 ps). The first run passed 28 checks and failed only on the stale ``join_engine:levels`` row::

    fail pending/*: nothing fails under the pending row join_engine:levels: remove the row

With the row removed, the run was repeated::

    PASS  slack        54 of 54 items passed, 716 s
    PASS  electrical   19 of 19 items passed, 714 s
    PASS  clocks       21 of 21 items passed, 1550 s
    PASS  drc          3 of 3 items passed, 3778 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS join_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +7.0 ps at SS and hold +4.4 ps at worst (shift at FF), as with p17, so the top's paths to and from the partitions did not move. IR drop is unchanged (VDD 1.23%, VDD_JN 1.58%, VSS 1.24%).

The own scripts then ran on e12 with p20's netlist and SPEF in every instance. Flat timing passed in every mode at SS and FF, and the input path that missed shift hold with p17 inside now reads +0.7 ps, because the port budget counts from the mean clock arrival, which moved with p20's tree. The IR sum reads 1.82% to 2.27% against 2.4%, with the partition's own drop at 0.70% (p17 0.56%). Scan shift (16 top chains, 231,228 bits, and 2 partition chains, 22,372 bits), four-state reset and power-off (0 of 13,083 spine flops unknown, 3 batches matched after power-up) passed. check-clock read 89.4 ps of skew, within the limit, and 745.3 ps of insertion against 600.

.. list-table::
   :header-rows: 1

   * - Own script (e12)
     - with p17
     - with p20
   * - Flat timing, worst hold (ps)
     - below zero by under 0.05 (shift, SS)
     - +0.7 (shift, SS)
   * - Flat timing, worst setup at SS (ps)
     - +7.0
     - +7.0
   * - Insertion / skew (ps)
     - 794.6 / 135.4
     - 745.3 / 89.4
   * - IR sum, VDD_JN at a partition (%)
     - 1.68 to 2.13 (e10)
     - 1.82 to 2.27

Clock insertion: where the time goes
------------------------------------

The insertion miss is spread over the whole path. A trace of e12 at SS with the sign-off SPEF and p20's views (OpenSTA, late arrival at each stage) reads::

    arrival (ps)  driver                     cell      its net
     28.1         u_clk_mux.u_cell/Y         AO22x2
     46.9         clock_trunk_0/Y            BUFx12f   78 um, mostly M5
     74.0         clock_north_1/Y            BUFx12f   79 um, M5
    104.0         clock_north_2/Y            BUFx12f   131 um, mostly M4
    156.7         clock_trunk_1/Y            BUFx12f   122 um, M4
    205.0         clock_trunk_2/Y            BUFx12f   136 um, mostly M4
    265.7         clock_trunk_3/Y            BUFx12f   161 um, M4
    308.8         clock_west_1/Y             BUFx12f   91 um, mostly M6
    343.6         clock_west_2/Y             BUFx12f   159 um, M4
    382.0         clock_station_0_1/Y        BUFx12f   45 um, M5
    437.8         station 0 partition gate   ICGx2     to u_partition_0/clk

The eight partition clock pins are reached at 432.9 to 444.4 ps. The partitions' trees then add about 170 to 250 ps in place, and every spine branch is delayed to match them (the hash unit's branch carries 25 BUFx2 delay cells). Each stage takes 27 to 61 ps, and the east-west legs are routed on M4 under the trunk's double-spacing rule.

Inside the partition, the latest register (a probe queue entry) hangs below the root, two levels of BUFx24, a leaf buffer, its entry's clock gate, two more BUFx24 levels and an ECO leaf copy, and the tree's buffers are LVT::

    partition alone at SS, from its clk port
    127.2  clkbuf_0_clk             BUFx24 (L)
    166.3  clkbuf_2_0_0_clk         BUFx24 (L)
    202.5  clkbuf_3_0__f_clk        BUFx24 (L)
    249.4  clkbuf_leaf_1_clk        BUFx24 (L)
    269.0  entry 5 clock gate       ICGx2 (SL)
    297.4  clkbuf_0 of the entry    BUFx24 (L)
    326.3  clkbuf_1_0 of the entry  BUFx24 (L)
    358.8  eco1_leaf_26118_05493    BUFx4f (L)

To size a next attempt, the same trace was run on a copy of the SPEF in which the 14 trunk nets had 0.32 of their resistance and 1.3 times their capacitance, as for double-width wires on M6 and M7. That is an estimate, not a routed result. The partition pins then came at 367.6 to 371.1 ps, 67 ps earlier, which would bring the insertion to about 675 ps. In the same way, p20 alone at SS with each of its 943 LVT clock buffers replaced by its SLVT twin (in OpenSTA only) moved its registers from 282.9 to 361.5 ps to 250.1 to 322.8 ps, 33 to 39 ps earlier. The two together would give about 635 ps, so closing 600 ps also needs a shallower partition tree (planned at 180 ps), with the spine's delay cells cut to match. That is a new tree at both levels. It was not started, since the partition's tree, routing and closure rounds would all have to be run again.
