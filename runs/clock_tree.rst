Clock tree at both levels (p21, e13)
====================================

The tree of p20 and e12 put the latest ``clk`` sink 745.3 ps after the pin, against 600 ps. Its trace (``join_engine_top.rst``) showed four causes: a trunk of about 1,000 um of routed wire, mostly on M4; a partition clock pin at the east end of the partition's pin edge, which lengthened both levels; a tree builder's partition tree eight cells deep below the pin; and spine branches that were delayed to match it. The new tree was built from the budget in the specification (Clock tree) and judged at the clock tree stage on placement parasitics, at SS with the late derate, before any routing.

Partition (p21)
---------------

``flow/partition/clock_tree.tcl`` now builds the whole partition tree, and the tree builder gets only the net from the ``clk`` pin, which drives the root alone, so it adds nothing::

    [WARNING CTS-0041] Net "clk" has 1 sinks. Skipping...

The ``clk`` pin moved to the middle of the pin edge (x = 73.116 um, ``flow/partition/pins.tcl``), and the partition was placed again with it. The figures below come from ``4_cts.odb`` of each trial, with the sinks' late arrival taken from the input of the root buffer (first table) and from an undriven pin (last row, as the timing views measure it). Every trial ran on the same placement, except the first, whose pin box stood 0.042 um outside the die and was moved back.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Sinks (ps)
     - Mean (ps)
     - Spread (ps)
     - What set the latest sink
   * - p20
     - tree builder, 222 gate copies of about 20 registers
     - 223.8 to 316.7
     - 267.4
     - 92.9
     - padded register tree, eight cells deep
   * - p21a
     - root at the core centre, 4 x 4 regions of equal area, gate copies of about 20
     - 150.9 to 265.9
     - 215.8
     - 115.1
     - a region buffer with 66 leaf cells (141 ps of slew)
   * - p21b
     - regions by leaf count, halved at the median
     - 144.4 to 245.9
     - 180.8
     - 101.5
     - one gate copy with 39 registers (k-means left it)
   * - p21c
     - clusters capped at 1.25 times their size, ICGx3 copies, BUFx24 branches
     - 148.9 to 203.4
     - 175.6
     - 54.5
     - gate copies of 24 registers, 69 ps leaf stage
   * - p21d
     - root driving eight branches directly
     - 139.2 to 207.3
     - 174.3
     - 68.1
     - branch stages of 41 leaf cells, 58 to 70 ps
   * - p21e
     - gate copies of 12, four-level tree
     - 154.5 to 211.2
     - 175.9
     - 56.7
     - memory leaf buffers (BUFx4f) 74 ps
   * - p21f
     - gate copies of 12, root driving sixteen branches
     - 138.7 to 218.9
     - 169.8
     - 80.2
     - root stage 47 ps with 17 loads
   * - p21g
     - gate copies of 12, memory leaves BUFx12f
     - 154.5 to 200.5
     - 176.0
     - 46.1
     - gate copies far out on their region net
   * - p21h
     - gate copies of 12, ungated leaves BUFx4f
     - 155.9 to 199.5
     - 176.2
     - 43.6
     - as p21g
   * - p21
     - gate copies of 16 (304), ungated leaves BUFx4f (66)
     - 154.0 to 195.6
     - 175.0
     - 41.7
     - as p21g
   * - p21i
     - as p21, every cluster also held within a 30 um half perimeter (386 gate copies), tried after p21 was routed
     - 146.5 to 208.2 (from the pin)
     - 165.1
     - 61.7
     - not routed
   * - p21, from the pin
     - as p21, ``clk`` undriven
     - 144.4 to 186.1
     - 165.4
     - 41.7
     -

Each stage of the four costs about 40 ps at SS on M5 (root 39 ps with 8 to 14 ps of wire to the quadrants, quadrant 32 to 35 ps, region about 40 ps with 34 leaf cells, leaf 30 to 50 ps), so a shallower tree is not to be had with four distribution levels above 5,575 sinks. Trials p21d and p21f, which dropped a level, came no earlier and spread wider, because the remaining stages carried two to four times the wire. The partition's segment therefore misses its budget of 170 ps by 16 ps, and its spread of 40 ps by 1.7 ps. ``make partition-clock-estimate`` (``flow/scripts/clock_estimate.tcl``) gives p21's figures from the pin::

    clock estimate: registers                  5567 late 144.4 to 186.1 ps, mean 165.4, spread 41.7
    clock estimate: memory clock pins             8 late 152.1 to 180.9 ps, mean 163.3, spread 28.8

By leaf cell, the ungated registers come at 144.4 to 171.4 ps (mean 158.5) and the gated ones at 144.9 to 186.1 ps (mean 166.6), so the tail is a few gate copies at the far ends of their region nets.

Top (e13)
---------

The top was placed again with p21's interim views, written from p21's ``4_cts.odb`` with propagated clocks on placement parasitics (mean late arrival 165 ps), and its tree was built with ``flow/engine/clock_tree.tcl``. The clock wires are estimated with M6 parasitics across and M7 up, where ``flow/engine/route_layers.tcl`` puts the branch nets. Four trials, all on the same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Partition clock pins (ps)
     - Spine flops (ps)
     - Finding
   * - e13a
     - trunk stages of 125 um leg by leg, partition gates ICGx4, west end on station 0's tap
     - 366.1 to 369.8
     - 492.6 to 548.8
     - trunk to station 3's tap in 334 ps over nine stages, each leg rounded up to whole stages
   * - e13b
     - four even stages from the corner to the centre, one stage for each half
     - 371.0 to 386.4
     - 499.1 to 555.4
     - the repair after the tree split only the west half, so stations 0 and 1 came 30 ps late and everything else was delayed to them
   * - e13c
     - as e13b, west gate branch from the end of the west half
     - 371.0 to 386.4
     - 498.8 to 586.4
     - the long branch net took a repair buffer and four delay cells, and the ingress head tree came 40 ps late; dropped
   * - e13
     - as e13b, two stages of 79 um for each half
     - 358.4 to 362.4
     - 480.2 to 545.2
     - balanced; the partitions are the latest groups

``make engine-clock-estimate`` on e13 gives::

    clock estimate: partition clock pins          8 late 358.4 to 362.4 ps, mean 359.9, spread 3.9
    clock estimate: spine registers           12914 late 480.2 to 545.2 ps, mean 528.8, spread 65.0

The worst setup slack at this stage reads -14.6 ps on placement parasitics. The trace of e13 to the north partition of station 3 reads::

    arrival (ps)  driver                 cell
     29.4         u_clk_mux.u_cell/Y     AO22x2 (SL)
     52.7         clock_trunk_0/Y        BUFx12f (SL)   beside the mux
     92.3         clock_trunk_1/Y        BUFx12f        119 um stages from here
    134.0         clock_trunk_2/Y        BUFx12f
    176.2         clock_trunk_3/Y        BUFx12f
    223.0         clock_trunk_4/Y        BUFx12f        at the centre, drives both halves
    256.2         clock_east_1/Y         BUFx12f        79 um stages
    292.9         clock_east_2/Y         BUFx12f
    326.2         clock_station_3_1/Y    BUFx12f        station 3's tap
    357.4         partition gate         ICGx4 (SL)     to u_partition_7/clk

The latest groups before the delays are the partitions of stations 0 and 1 (530.5 ps, counted with the partition's mean of 165 ps), and 573 delay buffers bring every group to 521.0 to 537.9 ps. The reset synchroniser is then moved 45.5 ps ahead of them, where ``ENGINE_RESET_LEAD`` asks for 60 ps. The partition registers come at the pin plus 144 to 186 ps, so the latest sink is estimated at about 362 + 186 = 548 ps, with the spine's latest at 545.2 ps: about 550 ps of insertion against 600 ps.

Spine cells after the tree, from each run's ``4_cts.odb`` (physical cells aside)::

                        e12       e13
    placed cells      41,349    41,364
    after the tree    50,092    46,449
    delay buffers      1,325       573
    hold cells         2,518     1,483
    clock cells        2,608     2,081

Partition routed (p21, no closure ECO)
--------------------------------------

p21 was routed from its tree with the flow's route and final stages. Global routing took 12 min 54 s and detailed routing 11 min 27 s at 8 threads, against 1 h 16 min for p15's detailed routing.

The first routing named each new clock net after its buffer. Verilog keeps instances and nets in one name space, so the sign-off command could not read the final netlist back (``gatesim``, ``equiv``, ``rtl``, ``structure``), and 95 clock nets, the root, branch, leaf and memory nets, carried no parasitics in the SPEF (``parasitics``: 95 of 27,442 loaded nets). Figures read from that SPEF (sinks 106.7 to 145.1 ps, mean latency 126 ps in the views) left those wires out and are void. ``flow/scripts/clock_cells.tcl`` now gives each new net the suffix ``_net``, and p21 was built again from its tree. The checks that could read the first build passed: DRC, LVS, routing, placement, macros, grid, bench, coverage, mutants and the die area goal.

On the extracted SPEF of the second build at SS, from an undriven pin as the views take it (mean late arrival 173 ps in the views)::

    5,575 sinks   135.7 to 274.7 ps, mean 173.3, spread 139.0
    ungated registers 135.7 to 268.6 ps, gated 140.7 to 274.7 ps, memories 150.4 to 207.6 ps

The bulk lies between 140 and 190 ps, and about 500 sinks trail to 275 ps. The stage trace shows where::

    buffer             output (ps)  latest load (ps)  farthest leaf cell
    clock_branch_0_1   152.4        230.2             48 um, across a store
    clock_branch_2_0   112.5        211.6             42 um, across a store
    clock_branch_2_1   112.6        181.2             52 um, across a store
    other regions      103 to 139   114 to 152        under 36 um

The median cuts put gate copies of the walker's pending entries, which sit in the logic channels on both sides of a store pair, on one region buffer between them. The routed wire runs around the store, which blocks M2 and M4, and its far leaf cells came 78 to 99 ps after the buffer's output. The estimate at the tree stage takes a Steiner tree over the macro and did not see it.

Partition p22: cuts in the empty band beside a store
----------------------------------------------------

For p22 a halving cuts the leaf cells in the widest empty band of at least 8 um across either side, where each side keeps a quarter of them, and at the median otherwise (``halves`` in ``flow/partition/clock_gate_clones.tcl``). The root's halves and quarters then follow the stores: the west channel takes one quadrant buffer and four regions of 9 or 10 leaf cells, and the north band two quadrants of about 150. The farthest leaf cell of any region buffer is 30.2 um away (p21: 52.1 um). Without the quarter rule the cuts gave regions of 2 and 73 leaf cells. At the tree stage the sinks come at 140.9 to 193.4 ps (spread 52.5 ps), and routed, on the full SPEF::

    5,575 sinks   141.6 to 224.8 ps, mean 175.3, spread 83.2
    ungated registers 141.6 to 181.3 ps, gated 141.9 to 224.8 ps, memories 160.5 to 183.5 ps

The tail is shorter, and about 300 sinks lie above 210 ps. They hang on ``clock_branch_1_3``, the region of the east channel, which shares its quadrant buffer with the centre column: the quadrant's wire to it runs around the store and reaches it 57 ps after the quadrant's output (``clock_branch_1`` at 67.6 ps, ``clock_branch_1_3`` input at 124.7 ps). The east channel holds 17 of that quadrant's 72 leaf cells, under the quarter, so the band beside it was not cut.

Partition p23: a branch for each store channel
----------------------------------------------

p23 takes the stores' own outline instead: every leaf cell below the top of the store macros belongs to the channel it sits in (cut at every empty band of 8 um), and the band above the stores is halved. The root drives five branch buffers, one for each of the three channels and two for the band, and each branch drives a power of two of region buffers of about 26 leaf cells (``flow/partition/clock_tree.tcl``)::

    clock tree: clock_branch_0 148 leaf cells at 44.3 112.8, 8 regions
    clock tree: clock_branch_1 149 leaf cells at 95.5 109.6, 8 regions
    clock tree: clock_branch_2 39 leaf cells at 25.7 55.8, 2 regions
    clock tree: clock_branch_3 55 leaf cells at 69.8 48.2, 2 regions
    clock tree: clock_branch_4 20 leaf cells at 116.2 63.0, 1 regions

At the tree stage the sinks come at 148.9 to 185.6 ps (spread 36.7 ps), and routed, on the full SPEF::

    5,575 sinks   141.5 to 201.4 ps, mean 175.0, spread 59.8
    ungated registers 141.5 to 180.2 ps, gated 142.2 to 201.4 ps, memories 156.7 to 175.2 ps

.. list-table:: The routed partition trees, from the pin at SS on extracted parasitics
   :header-rows: 1

   * - Run
     - Grouping of the leaf cells
     - Sinks (ps)
     - Mean (ps)
     - Spread (ps)
   * - p21
     - median cuts
     - 135.7 to 274.7
     - 173.3
     - 139.0
   * - p22
     - cuts in an empty band beside a store where each side keeps a quarter
     - 141.6 to 224.8
     - 175.3
     - 83.2
   * - p23
     - one branch for each store channel, two for the band above
     - 141.5 to 201.4
     - 175.0
     - 59.8
   * - p24
     - as p23 with the band in four branches, ICGx5 gate copies
     - 137.8 to 187.6
     - 168.1
     - 49.8

The sign-off command on p23's routed database, before any closure round (``signoff run`` on a copy of ``signoff/join_partition.toml`` that names it, 3 cores)::

    FAIL  slack        setup/func/SS: -39.9 ps, u_walker/read_address[0] to u_walker/compare_key[35]; 34 of 12267 endpoints miss, by 201.5 ps in all
    FAIL  clocks       slew/func/TT: 62.062 ps (at most 60), u_ingress/g_entry[3].stored[84]/CLK; 55 of 5561 pins over
    FAIL  electrical   slew/func/SS: 4 pins over; worst u_walker/_3476_/A 330.3 ps (at most 320)
    FAIL  record       no row of this configuration in runs/signoff.csv
    PASS  lock, placement, size, structure, design, equiv, lvs, grid, crossings, power, parasitics,
          corners, macros, routing, ir, exceptions, constrained, sdc, coverage, rtl, bench, drc,
          gatesim, mutants, goals (25 checks)

Hold is met in every mode and corner. p15, the old tree's first routed run, read -48.1 ps setup on 39 endpoints, +3.8 ps hold and 185.7 ps of clock slew on 9 pins. The slow clock pins sit on the gate copies of the ingress entries, whose leaf nets span up to 46 um; the closure round can size those copies for their load. The worst setup paths run from the walker's read address through the pair's read select and four wire buffers to the key compare registers, as in p15 to p20.

p23 misses the partition's budget of 170 ps by 31 ps and its spread of 40 ps by 20 ps. What remains is the load on each level: the band's two branch buffers drive eight regions each and come 7 to 18 ps after the channels' (``clock_branch_1`` at 91.7 ps, ``clock_branch_3`` at 74.0 ps), and the gated registers come 18 ps after the ungated ones on average, since an ICGx3 with its registers is slower than a BUFx4f with the same. The flow keeps p23's tree.

Partition p24: the band in four branches, ICGx5 gate copies
-----------------------------------------------------------

p23 left two causes inside the partition. The band above the stores had two branch buffers with eight regions each, which came 7 to 18 ps after the channels' branches, and the ICGx3 gate copies came 18 ps after the ungated leaf buffers on average and reached 62.1 ps of clock slew at TT on 55 pins. p24 quarters the band, so the root drives seven branch buffers and each band branch four regions, and every gate and copy is an ``ICGx5_ASAP7_75t_SL``, which has the same clock pin load as the ICGx3. The partition was built again from synthesis (``make partition-clock-estimate``, then ``partition-final``)::

    clock prep: 33 clock gates swapped to ICGx5_ASAP7_75t_SL
    clock tree: clock_branch_0 74 leaf cells at 29.3 114.7, 4 regions
    clock tree: clock_branch_1 74 leaf cells at 59.3 110.9, 4 regions
    clock tree: clock_branch_2 74 leaf cells at 83.9 110.1, 4 regions
    clock tree: clock_branch_3 75 leaf cells at 107.1 109.0, 4 regions
    clock tree: clock_branch_4 39 leaf cells at 25.7 55.8, 2 regions
    clock tree: clock_branch_5 55 leaf cells at 69.8 48.2, 2 regions
    clock tree: clock_branch_6 20 leaf cells at 116.2 63.0, 1 regions
    clock estimate: all sinks                  5575 late 147.4 to 181.1 ps, mean 165.8, spread 33.7

Routed, on the full SPEF, from the pin at SS::

    5,575 sinks   137.8 to 187.6 ps, mean 168.1, spread 49.8
    ungated registers 137.8 to 181.0 ps (mean 155.0), gated 141.3 to 187.6 ps (mean 170.4), memories 158.5 to 176.4 ps

    latest: u_walker/g_pending[2].stored_word[0]/CLK
      29.9  clock_root/Y            BUFx24 (SL)  fanout 8
      99.7  clock_branch_6/Y        BUFx24       fanout 2
     133.3  clock_branch_6_0/Y      BUFx24       fanout 21
     184.1  gate copy GCLK          ICGx5 (SL)   fanout 19

The latest sink moved 13.8 ps earlier and the spread shrank by 10 ps. The band's four branch buffers now switch at 82 to 93 ps, inside the channels' range of 70 to 100 ps. What is left is the root's wire: the east channel's branch buffer (``clock_branch_6``) sits 64 ps after the pin against 40 ps for the centre channel's, and its single region buffer drives 21 leaf cells. p24 misses the partition's budget of 170 ps by 17.6 ps and its spread of 40 ps by 9.8 ps. It is the fourth tree routed and the best, and the flow keeps it.

Top on global routes (e14)
--------------------------

e14 is the top built again from synthesis on p21's routed views (second build, mean late arrival 173 ps), to see the trunk on real layers before the partition's tree was settled. After the tree, 548 delay buffers bring every group to 524.6 to 543.1 ps on placement parasitics. On global-route parasitics of ``5_1_grt.odb`` (``estimate_parasitics -global_routing``) at SS::

    partition clock pins   376.9 to 380.1 ps   (tree stage 358.4 to 362.4)
    spine registers        496.3 to 598.9 ps, mean 571.1

    arrival (ps)  driver                 cell
     30.3         u_clk_mux.u_cell/Y     AO22x2 (SL)
     52.3         clock_trunk_0/Y        BUFx12f (SL)
     92.1         clock_trunk_1/Y        BUFx12f
    135.2         clock_trunk_2/Y        BUFx12f
    179.5         clock_trunk_3/Y        BUFx12f
    233.7         clock_trunk_4/Y        BUFx12f
    270.8         clock_east_1/Y         BUFx12f
    308.7         clock_east_2/Y         BUFx12f
    345.7         clock_station_3_1/Y    BUFx12f
    375.9         partition gate         ICGx4 (SL)

The global router kept the trunk's runs on M6 and M7, with guides on M1 to M5 only in the via stacks at the buffers' pins (``clock_trunk_3_net``: 12 guides on M6, 4 on M7, 2 on each lower layer). The trunk lost 18 ps to the routes, against about 65 ps for e12's trunk on M4. The spine's registers lost more, about 35 ps on their mean, because their delays were set on the tree stage's estimate while the partitions' latency came from a routed view. With p23 inside (141.5 to 201.4 ps after the pin), the latest partition register would come at about 380 + 201 = 581 ps, and the spine's latest at 598.9 ps, so the whole insertion stands at about 600 ps before closure.

e14's detailed routing went on after this record was first written and ended with no marker (4,022 s on 12 threads). Its final report's extraction (``6_final.spef``, SS) gives::

    partition clock pins   346.5 to 352.7 ps, mean 349.1   (global routes 376.9 to 380.1)
    spine registers        466.5 to 566.0 ps, mean 536.9   (global routes 496.3 to 598.9)

The global routes had overstated the trunk by about 28 ps. The earliest spine register is the clk reset synchroniser's last stage, which is clocked 60 ps early on purpose (``ENGINE_RESET_LEAD``), and the rest come at 516.3 to 566.0 ps. The latest are the ingress head registers behind their clock gate (``u_ingress/head_data``, 565 to 566 ps). Against the tree stage's estimate on the same cells, with the trunk's M6 and M7 wire for every clock net, the spine registers came 10.7 ps later relative to the partition pins (standard deviation 5.5 ps over 12,914 flops). With M3's wire for every clock net the estimate was 2.0 ps early (standard deviation 6.0 ps), since the leaf nets are routed on M2 and M3. The flow now balances the spine's groups 10 ps short of the partitions' (``ENGINE_SPINE_CLOCK_LEAD`` in ``flow/engine/cts.mk``).

Closure rounds on p23
---------------------

The old tree's first ECO round cut every leaf clock net longer than 30 um into tiles with a buffer each. The new tree's leaf cells drive at most 20 registers from the middle of their clusters, so the rounds were run again on p23 without the cut, keeping the clock wires as routed (``ECO_KEEP_CLOCK_WIRES``) and reading the parasitics before the constraints. The figures are OpenSTA's on each round's extraction, SS for setup and slew and FF for hold.

* Round 1, which routes every signal net again from a fresh global route, moved 9 clock buffers off rail ends (the move had stopped at first on the tree's FIRM cells, ``ODB-0359``, and ``flow/scripts/eco.tcl`` now releases a cell before moving it). It changed 766 cells and routed clean in 15 min. Setup went from -39.9 to +13.5 ps and hold is +9.1 ps at FF, but 8 walker pins still read 334 ps of slew against 320: at a slew margin of 10% the repair had judged their nets on global-route estimates.
* Round 2, keeping every wire that it did not touch (as the old tree's last rounds did), changed 45 cells. Its router stopped once on a pin with no access point (``DRT-1231``), started again, and ended its 64 iterations with 212 shorts, many of them against the rails on M3. The slew of 4 walker pins stayed at 332 ps.

So both rounds now route every signal net again, round 1 at a slew margin of 20% and round 2 at 30% (``flow/partition/eco.mk``).

Top e15 with p24 inside: insertion 558.7 ps
-------------------------------------------

e15 is the top built from synthesis on the views of p24 as routed, before any closure round (``make partition-views`` and ``engine-eco`` with ``PARTITION_FINAL`` set to p24's results, in a scratch build), with the spine balanced 10 ps short of the partitions. After the tree, 546 delay buffers brought the 226 groups from 191.3 to 530.1 ps up to 520.6 to 539.4 ps on placement parasitics, against 573 in e13. The latest groups were station 0's partition gates. Global routing took 22 min and detailed routing 1 h 40 min on 8 threads, beside other runs, and ended with no marker.

On the final report's extraction (``6_final.spef``), the late arrival at SS is 346.0 to 366.5 ps at the partition clock pins and 459.1 to 557.4 ps at the spine registers (the ingress head registers latest, 528.2 to 557.4 ps). ``make check-clock`` on e15 with p24's SPEF in every partition instance::

    clk sinks at slow, func mode, propagated clocks
    group                    pins   min (ps)   max (ps)  late (ps)
    spine registers         12914      430.4      520.2      557.4
    memory clock pins          64      476.1      512.2      547.5
    partition registers     44488      456.6      521.1      558.7
    all                     57466      430.4      521.1      558.7
    earliest 430.4 ps at u_control/u_clk_reset.reset_out_n$_DFF_PN0_/CLK
    latest 521.1 ps at u_partition_4/u_walker/g_pending[2].stored_word[0]$_DFF_P_/CLK
    insertion delay 558.7 ps (at most 600), skew 90.7 ps (at most 100)
    check-clock: passed

.. list-table:: Insertion over all clk sinks (``make check-clock``, SS, late derate)
   :header-rows: 1

   * - Runs
     - Insertion (ps)
     - Skew (ps)
   * - e12 with p20 (old tree, signed off)
     - 745.3
     - 89.4
   * - e15 with p24 (new tree, routed, no closure round)
     - 558.7
     - 90.7

.. image:: join_engine_routed_e15.png
   :alt: e15 routed with p24 inside: the trunk from the southwest corner up the west channel and along the spine, the H-tree to the four stations, and each station's legs to the partition clock pins at the middle of their pin edges

The picture is drawn from e15's and p24's final DEF by ``flow/scripts/layout_image.py``.

The new tree meets the 600 ps limit by 41.3 ps and the skew limit by 9.3 ps. The earliest sink is the clk reset synchroniser's last stage, which leads its group by 60 ps on purpose, so it sets the skew. The figures hold for both levels as routed. Neither level has had its closure rounds, which keep the clock wires but add and resize cells beside them, so they have to be read again on the closed databases.

Closure round 1 on p24, and make signoff from a clean checkout
--------------------------------------------------------------

``make -j 2 -k signoff`` was started from a clean clone of commit 8477102, with an empty build folder, at 01:21:33 UTC. The partition reached its first GDS in 29 min::

    synthesis 0:52   floorplan 0:59   placement 3:34   tree 0:51
    global route 6:48   detailed route 14:05   fill and final report 1:45

Its first closure round started at 01:50 and was stopped at 02:41, in the 14th iteration of its detailed routing, with 35 markers left. The same round on the same database in a scratch build (``build_td``) went the same way: the router reached 35 markers in its 11th iteration and kept them. All 35 lie in one spot of about 2 x 2 um at store 2's pins (x 107 to 109 um, y 84 to 86 um), between the walker's store data nets (``u_walker/pair_entry``), store 2's address and enable nets and the nets of buffers that the round had inserted there. The round had found p24 at -35.4 ps of setup and -1.7 ps of hold, and with its hold margin of 15 ps it counted 1,426 hold endpoints and inserted 349 hold buffers (p23's round changed 766 cells in all, p24's 1,707). On global-route estimates it then read +0.9 ps of setup and +15.0 ps of hold.

A second try cut the router off after 15 iterations, took the wires off the 29 nets named in the markers and routed again. That gave 235 markers, then 100 and 90, and was stopped. The retry is not in the flow. So the run of ``make signoff`` did not get past the partition's first closure round, and no sign-off verdict came out of it. The same round with a hold margin of 5 ps (p23's old last rounds used 5 ps) found 40 hold endpoints and inserted 31 buffers, changed 242 cells in all, and read +20.5 ps of setup and +5.0 ps of hold on global-route estimates. Its router went from 12,007 markers to 1,472, 848, 126, 56, 43, 42, 42, 30, 30 and 30 in its first 11 iterations, on 3 threads. A first try of it went on to 15 and then 8 markers in its 16th iteration, and was stopped to free cores for the top. The second went the same way to 8 markers and then to 6 in its 17th iteration, and still held 6 in its 21st when this record was written. So a hold margin of 5 ps takes the round from 35 stuck markers to 6 but not to none, and ``flow/partition/eco.mk`` keeps its margin of 15 ps until a route confirms a change.

The corner of store 2
---------------------

A second ``make -j 2 -k signoff`` from a clean clone, at commit c93bece, took the partition to its first GDS in about 32 min (synthesis 0:40, floorplan 0:18, global placement 2:36, tree 1:00, global route 9:15, detailed route 15:31, final report 1:41). Its first closure round changed the same 285 cells as the scratch copy of the round beside it, which had the same inputs, and both were stopped once the scratch copy showed where it was going. That run gave no verdict either.

A copy of the round was cut off after 12 router iterations, so that it would write its markers. The 16 markers all lie within 5 um of store 2's top pins, where the store's pin edge meets the band above the stores (x 108.2 to 108.7 um, y 80.1 to 85.7 um). Ten are shorts, seven of them between a wire and the store's own obstruction on M2 to M4, and the nets are the walker's (``u_walker/pair_entry``, the pending words' nets that run from the channel to buffers in the band) and store 2's address and data nets. Those walker nets come up the channel between stores 2 and 3 and turn west round the store's corner. p24's own route had 4 markers in the same place from its 6th to its 15th iteration, and cleared them in its 16th, so the corner was already the hardest spot of the partition before any closure round.

The round had also moved 9 clock buffers off rail ends, among them ``clock_memory_7``, which drives store 2's clk pin and went 3.8 um into the channel, with a ``BUFx12f`` wire buffer from the slew repair just above the store's corner. Three tries, each on its own copy of the round:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Markers by iteration
     - Outcome
   * - diagnosis
     - as committed at c93bece
     - 12,411, 1,486, 936, 136, 67 ... 16 at the 12th
     - cut off at the 12th
   * - A
     - no clock buffer moved off a rail end
     - 12,447, 1,368, 959, 68 ... 10 at the 12th, 8 from the 21st to the 31st
     - stopped at the 31st, all 8 at the corner
   * - B
     - buffers that drive a macro stay by their pin (4 moved)
     - 12,243, 1,388, 882, 120 ... 38 at the 10th
     - stopped for try C
   * - C
     - B, with the global route given half its room on M2 to M5 in the 2.16 um keep-out strip in front of each macro's pins (``ECO_PIN_EDGE_ADJUSTMENT``)
     - 13,562, 1,779, 1,044, 168, 9, 8, 8, 0 at the 8th
     - routed clean

Try C is the round that ``flow/partition/eco.mk`` now runs, on four threads, since the router's result depends on its thread count. Its repair changed 280 cells (4 clock buffers moved off rail ends, the memory clock buffers left by their pins), and read +20.5 ps of setup and +5.0 ps of hold on global-route estimates. Routed and extracted, OpenSTA at SS gave a different picture::

    worst slack max -84.6      (p24 before the round: -35.1)
    tns max -7843.1
    u_results/g_entry[1].u_clock_gate/u_cell_clone_6/ENA   -84.6   from u_probe_queue/oldest_index[0]
    u_walker/_6596_/B   slew 404.6 ps against 320, and 19 more walker pins over

Hold at FF was met (+4.1 ps). The worst path has three long wires (102 ps from ``u_probe_queue/_6313_`` to ``u_walker/_6043_``, with 317.5 ps of slew at its end, 62.9 ps after ``u_probe_queue/wire3733`` and 23.8 ps into the gate copies' enable). A full round routes every signal net again, but repairs against the extraction of the wires it then takes off, so a route that differs from the old one, as this one does round the strips, shows up only in the next round's extraction. Round 2 repairs against round 1's extraction with the same strips.

Round 2, with the same strips and margins of 30%, 15 ps and 10 ps, read p24 after round 1 at -85.3 ps. It inserted 155 buffers for slew, 12 for setup and 172 for hold (1,016 cells changed) and read +16.5 ps of setup and +10.0 ps of hold on global-route estimates. Its router went from 15,266 markers to 1,739, 1,089, 181, 21, 4, 4 and none in its 8th iteration. The sign-off command's timing, layout, deck and logic groups on it (``--only timing,layout,decks,logic``, called p24 r2 below) passed everything but setup at SS::

    FAIL  slack   fail setup/func/SS: -0.024353 ns (at least 0), u_walker/read_address[0]$_DFFE_PP_/QN
                  to u_walker/compare_key[20]$_DFFE_PN_/D; 8 of 12267 endpoints miss, by 0.08709 ns in all
    SIGNOFF FAIL signoff_r2C (not signed off): 20 passed; failed: slack

==============================  =============  ===========  ============
Figure                          Limit          p20          p24 r2
==============================  =============  ===========  ============
Setup at SS                     0              +1.5 ps      -24.4 ps (8 endpoints)
Hold, worst corner              0              +6.2 ps      +8.7 ps (FF)
Clock slew at TT                60 ps          55.9 ps      43.5 ps
Port skew                       50 ps          31.2 ps      24.1 ps
IR drop                         0.8%           0.70%        0.68%
Router markers, DRC, LVS        none           none         none
Placed cells                                   28,274       25,783
==============================  =============  ===========  ============

The failing paths are register to register, from the walker's ``read_address[0]`` through the pair's read select (``g_pair[1].u_pair/place2222`` and ``place2221`` drive 58 and 54 pins) and two ``BUFx12f`` wire buffers of about 17 fF each to the key compare flops. The worst register to memory path is -8.8 ps, into store 1's ``addr_in[7]``. Every other class has at least +10 ps at SS, and hold is +8.7 ps at worst, at the input stream registers.

Round 3, as the p20 rounds ran it (every untouched wire kept, the wires of cells within 1 um of a changed cell taken off, margins of 30%, 20 ps and 5 ps), found 22 slew violations and 39 setup endpoints in p24 r2's extraction. It inserted 7 buffers and resized 11 cells, read +23.7 ps on its estimates, changed 18 cells and routed clean in 4 iterations. OpenSTA on its extraction then gave -27.3 ps at SS, no better than before the round. In a round that keeps its wires, a net that the repair touches is estimated from placement, which leaves out the detours round the stores, so the buffered walker nets read short.

The same round with setup repaired by cell swaps of the same footprint only (``ECO_MODE=last``) resized 21 cells (11 larger, 10 to a faster threshold voltage), changed 13 cells in all with its hold buffers, took the wires off 622 neighbouring nets and routed clean in 6 iterations (3,377, 119, 41, 3, 3, none). OpenSTA on its extraction gave +2.4 ps of setup at SS and +9.6 ps of hold at FF, with no slew over its limit. The sign-off command's timing, layout, deck and logic groups then passed all 21 of their checks on it (called p24 r3)::

    figures: ... setup_slack_ns=0.002073 hold_slack_ns=0.009285 ...
    SIGNOFF PARTIAL signoff_r3D (not signed off): 21 passed; not applicable: frozen, antenna;
      not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

=======================  ==========  ==============  ============
Figure                   p20         p24 r2          p24 r3
=======================  ==========  ==============  ============
Setup at SS              +1.5 ps     -24.4 ps        +2.1 ps
Hold, worst corner       +6.2 ps     +8.7 ps (FF)    +9.3 ps (FF)
Clock slew at TT         55.9 ps     43.5 ps         43.5 ps
Port skew                31.2 ps     24.1 ps         25.4 ps
IR drop                  0.70%       0.68%           0.68%
Placed cells             28,274      25,783          25,783
=======================  ==========  ==============  ============

Its gate-level group then passed too (``--only gatesim``: 20 of 20 items, the bench on the synthesised and the final netlist from three random starts and from all ones). The bench, coverage and mutant groups judge the RTL, which has not changed, and pass in CI. The project group (lock, rebuilt views, levels, goals, faults, record) was not run on it. ``flow/partition/eco.mk`` now runs this as round 3, and the partition's final result is round 3's (``build/join_partition/eco_3``).

The top's round on e15
----------------------

The top's closure round (``flow/engine/eco.mk``) was run on e15 with p24's routed views. Its repair changed 115 cells (107 hold buffers, 2 output ports buffered) and took the wires off 2,117 neighbouring nets. The router stopped in its first pass on a pin without access point (``u_ingress/head_data[245]``, SE), at 2,110 markers, and the flow's retry routed that cell's nets afresh and started again. The second attempt went 8,698, 2,885, 2,825, 2,115, 2,112 and then held 2,110 markers to its 64th iteration, and the round went on to its final report and GDS as if it had routed clean.

At first this looked like the stopped attempt's wires left in the database, and the retry now takes them off, but a second run of the round gave the same sequence and the same 2,110 markers, so that was not the cause. The sign-off command's routing check passes on e15 as routed, before the round. So the markers are made by the round: 1,161 of them lie in the spine's west 100 um, where the stream pins and the ingress are, and 815 more along the spine. They are shorts and spacing faults between signal nets and with ``VDD`` and ``VSS`` on M2 to M6, whose wires the round keeps. Every round now stops on any marker left in its report (``eco: 2110 router markers left, listed in eco_route_drc.rpt``), so a round like this one can no longer reach the sign-off.

The round's global route of the 2,346 nets that it took the wires off reported 1.2% use of M2 and M4 and 1.6% of M6, with no overflow anywhere. The global router does not count the kept wires of the other nets, so it sees the spine's tracks as free and sends the new guides through places that the kept wires fill, most of all in the stream pin band. The detailed router then has no room inside its guides and cannot move the kept wires. This is the next thing to fix for the top, either by letting the global route see the kept wires or by routing every signal net again in the top's round, as the partition's rounds 1 and 2 do, with a round that keeps its wires and only swaps cells after it.

The same round on e15 with every signal net routed again (``ECO_KEEP_SIGNAL_WIRES=0``, clock wires kept) read +7.2 ps of setup and +5.0 ps of hold on its estimates after the repair. Its router went from 24,178 markers to 3,336, 2,318, 142, 8, 3, 3 and none in its 7th iteration, in about 1 h 55 min on 8 threads, against 1 h 40 min for e15's own route. The sign-off command's slack check on it, with p24's routed views, then gave +6.8 ps of setup and one hold miss of 0.7 ps (shift at FF, ``s_axis_tdata[38]`` to ``u_ingress/skid_data[38]``, 1 of 30,929 endpoints). ``flow/engine/eco.mk`` still keeps the signal wires.

Not yet checked
---------------

The partition's three rounds have run only in scratch builds, on p24 from the scratch build ``build_td``, and round 3 only as ``ECO_MODE=last`` on p24 r2. The sign-off command has not run on round 3's result in full (its function groups, the record and the levels check are left out), and no views have been written from it. The top has not been built on those views, and its closure round does not yet route. No ``make signoff`` from a clean checkout has reached a verdict with the new tree. The enable timing of the gate copies has been read only through the sign-off's setup check and OpenSTA on the rounds' extraction.
