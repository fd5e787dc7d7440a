The new clock tree: make signoff at 1b40da1 and the top e16
===========================================================

This record covers the first ``make signoff`` with the new clock tree, which passed the partition and was stopped in the top's global route, and the top e16 and its closure rounds, built beside it in a scratch clone. The one ``make signoff`` that reached a verdict at both levels is in ``make_signoff.rst``.

``make -j 2 -k signoff`` ran from a clean clone of commit 1b40da1, with an empty build folder, from 13:51:34 UTC. It took the partition through its three closure rounds to SIGNOFF PASS, and was stopped in the top's global route at 16:00:41, because the top could not have finished in the time available. The same top had been started two hours earlier in a scratch clone of the same commit, on views whose LEF and Liberty are byte for byte those of the run's partition, and it was taken from there to sign-off (run e16 below). So both levels have now been closed with the new tree, but not in one run of ``make signoff``.

Partition (p24 r3)
------------------

The partition's stages, from the times at which each wrote its result (``flow/scripts/stage_times.py``)::

    synthesis        0:00:54      eco round 1      0:25:14
    floorplan        0:01:05      eco round 2      0:24:15
    placement        0:03:27      eco round 3      0:11:36
    clock tree       0:00:54      eco GDS          0:01:19
    global route     0:10:03      views            0:01:10
    detailed route   0:15:28      sign-off         0:30:27 (4 jobs)
    final report     0:00:43
    GDS              0:01:21      total            2:07:55

The routed DEF before the rounds and after each of them is identical to that of the scratch builds that the rounds were checked on (p24, r1C, r2C and r3D in ``clock_tree.rst``), so the flow repeats exactly at a fixed thread count. The sign-off command passed every check that applies::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  drc          3 of 3 items passed, 1716 s
    PASS  gatesim      20 of 20 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1896 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone. Its figures: setup +2.1 ps at SS, hold +9.3 ps at FF, clock slew 43.5 ps at TT, port skew 25.4 ps, IR drop 0.68% at 31.8 mW, 25,783 placed cells, 53.8% utilisation, no DRC marker, mutants 90% and 80% (control), line and branch coverage 99.4% and 99.2%. Its 17 recorded figures are now in ``runs/signoff.csv``.

.. image:: join_partition_routed_p24.png

Top (e16)
---------

e16 is the top of commit 1b40da1 on p24 r3's views, built with 11 threads. Its base stages ran beside the partition's build::

    synthesis to clock tree   0:14:27      detailed route      1:20:48
    global route              0:22:16      final report, GDS   0:06:58
    closure round 1           1:22:01 (with its final report)

Before the round, the flow's own timing on the extraction read -2.8 ps of setup, -3.2 ps of hold at the ingress's ``head_data`` registers, and 564.5 ps of slew at ``scan_out[4]``. Round 1 (``flow/engine/eco.mk``) buffered ``scan_out[4]``, repaired one slew violation, 13 setup endpoints and 69 hold endpoints (6 hold buffers), and then routed every signal net again, with the clock wires kept. Its router went from 24,535 markers to 3,420, 2,520, 87, 14, 9, 9, 10 and none in its 8th iteration. The flow's timing on its extraction then read +2.6 ps of setup and +2.5 ps of hold.

Round 2, as committed at 1b40da1, keeps every wire and repairs by cell swaps and hold buffers. It changed 30 cells and took the wires off 1,077 neighbouring nets, and its router stopped three times, each time in the first pass on a different scan flop's SE pin without access point::

    eco: route attempt 1 stopped at u_egress/u_buffer_south.second_data\[85\]$_DFF_P_/SE, ...
    eco: route attempt 2 stopped at g_station\[1\].u_station/g_side\[1\].u_result_buffer/g_entry\[3\].stored_data\[37\]$_DFF_P_/SE, ...
    eco: route attempt 3 stopped at g_station\[3\].u_station/g_side\[1\].u_result_buffer/g_entry\[0\].stored_data\[102\]$_DFF_P_/SE, ...

It was stopped in its fourth and last attempt. A round of the same kind straight on e16 as routed (4 threads, with the port buffer) changed 71 cells, took the wires off 1,596 neighbouring nets and stopped the same way twice, and was stopped in its third attempt. The retry routes only the stopped cell's nets afresh, and each attempt finds another flop. Since round 1 alone met setup and hold in the sign-off's slack check (+3.4 ps and +0.6 ps, all 54 items), round 2 is no longer in the flow (commit 3d7cc39), and the slew swap follows round 1. The swap found no driver over 310 ps.

Sign-off of e16
---------------

.. image:: join_engine_routed_e16.png

The sign-off command ran on e16 after round 1 and the swap, with p24 r3's views (``--out`` in the scratch clone, 4 jobs, no ``--record``)::

    PASS  slack        54 of 54 items passed, 1128 s
    FAIL  clocks       18 of 21 items passed, 1902 s
          fail slew/func/TT: 62.33 ps (at most 60), g_station[3].u_station/lane_out_data[101]$_DFF_P_/CLK; 1 of 13083 pins over
          (the same in off and shift)
    PASS  routing      6 of 6 items passed, 2185 s
    PASS  gatesim      20 of 20 items passed, 2186 s
    PASS  mutants      2 of 2 items passed, 3596 s      (28 of 30, 18 of 20)
    PASS  drc          3 of 3 items passed, 5426 s
    FAIL  levels       fail join_partition: no run of its own has judged this GDS
    ERROR record       error run: runs/signoff.csv has no row for scratch_e16_r1_swap
    SIGNOFF FAIL scratch_e16_r1_swap (not signed off): 26 passed; failed: clocks, levels, record

The ``levels`` and ``record`` items fail because of the scratch clone: it held no sign-off of the partition for the GDS that its views carry (a copy of the same layout with another date in its header), and the configuration ran under its own name, which has no row in ``runs/signoff.csv``. Routing, LVS, equivalence, crossings, electrical (signal slew at most 309.5 ps at SS), coverage (99.8% and 99.7%) and the benches pass.

The power and IR checks of that run found no sign-off of the partition in the scratch clone, so they counted the partitions at 0 W (VDD_JN 0.00%). They were run again with the partition's own run and views from ``make signoff`` (``--only power,ir``): 284.9 mW at the workload, 31.8 mW a partition, and drops of 1.20% on VDD, 1.54% on VDD_JN and 1.13% on VSS, against the top's share of 1.6%.

Setup is +3.4 ps at SS (``m_axis_tready`` to the north output buffer's clock gate enable) and hold +0.6 ps (shift at FF), +2.9 ps in the functional mode. The one clock pin over its slew limit belongs to a register 59 um from the buffer of its 20-register leaf (``clknet_leaf_25_clock_flops_2_net``, a ``BUFx24`` at the leaf's west end). The tree's clusters are limited to 30 um across (``flow/engine/cts.mk``), and 7 registers of e16 as routed lie more than 40 um from their leaf buffer. Round 1 now moves such a register, after its repairs, to the nearest leaf of the same root (``ECO_LEAF_REACH``), and repairs hold once more (commits 63e1d0d and e572afe). On e16 that moves the 7 registers to leaves 6.6 to 18.8 um away, and the second hold repair inserts 3 buffers. A first try moved them before the repairs, and the port buffering then stopped with EST-0104 (inconsistent parasitics state). A second try moved them after the repairs alone, and on estimates two shift paths beside the moved registers read -0.9 and +1.0 ps of hold. Its result is below (e16 r1b).

Round 1 with the far-register move (e16 r1b)
--------------------------------------------

Round 1 of the present commit (script and settings identical to those of ``flow/engine/eco.mk``, 11 threads) ran on e16 as routed. It moved the 7 registers, inserted 3 more hold buffers, changed 1,115 cells in all, and routed clean in 10 iterations (24,646, 3,624, 2,483, 152, 15, 7, 7, 1, 1, 0). The swap found no driver over 310 ps. The sign-off command's slack, clocks, electrical and routing checks then passed (``--only``, 8 jobs)::

    PASS  electrical   19 of 19 items passed, 155 s
    PASS  slack        54 of 54 items passed, 156 s
    PASS  clocks       21 of 21 items passed, 498 s
    PASS  routing      6 of 6 items passed, 554 s
    figures: ... setup_slack_ns=0.000805 hold_slack_ns=0.001409

=========================  ==========  ==================  ==================
Figure                     Limit       e16 r1              e16 r1b
=========================  ==========  ==================  ==================
Setup at SS                0           +3.4 ps             +0.8 ps
Hold, worst                0           +0.6 ps             +1.4 ps
Clock slew at TT           60 ps       62.33 ps (1 pin)    41.8 ps
Port skew                  50 ps       37.3 ps             36.8 ps
Signal slew at SS          320 ps      309.5 ps            306.8 ps
Insertion (check-clock)    600 ps      575.5 ps            574.5 ps
Skew (check-clock)         100 ps      93.4 ps             93.3 ps
=========================  ==========  ==================  ==================

Setup lost 2.6 ps, since the moved registers' paths were not repaired for setup after the move. Flat timing with p24 r3 passes in every mode (setup +0.8 ps in off at SS, hold +2.0 ps at FF). A second run with the partition's own sign-off and views (``--only lvs,power,ir,equiv``) passed all four checks, with the same drops as e16 (1.20% VDD, 1.54% VDD_JN, 1.13% VSS at 284.9 mW). DRC, the benches and the own simulations were not run on e16 r1b. Since the partition and the top's base stages repeat exactly, ``make signoff`` at the present commit should rebuild e16 r1b.

The project's own scripts ran on e16 with p24 r3 in every instance:

==========================  ====================  =====================================================
Script                      Limit                 e16 with p24 r3
==========================  ====================  =====================================================
``make check-clock``        600 ps, skew 100 ps   575.5 ps of insertion, 93.4 ps of skew over 57,466 sinks
``make flat-timing``        0                     setup +2.3 ps (func, SS), hold +2.9 ps (FF), every mode
``make check-ir-sum``       2.4% at a partition   1.77% to 2.21% (top's drop at a partition plus its own 0.68%)
``make check-slvt``         35%                   17.6% partition, 18.9% spine, 17.9% in all
``make check-utilisation``  52%, channels 12 um   53.8% routed partition, channels 11.976 to 12.000 um
scan shift                  every chain           16 top chains (231,228 bits), 2 partition chains (22,372 bits)
power-off simulation        no unknown            0 spine flops unknown over 906 cycles, 3 batches matched
four-state simulation       no unknown            1,419 cycles, 0 errors
==========================  ====================  =====================================================

The scan shift simulation first failed to build on these netlists, since its cell models had no ``ICGx4`` and ``ICGx5`` (the top's partition gates and the partition's gate copies). ``tests/scan/clock_gate_cell.sv`` now models them (commit 92efd0e), and ``make signoff`` at 1b40da1 would have failed there too.

The clock arrivals at SS, from ``make check-clock``::

    group                    pins   min (ps)   max (ps)  late (ps)
    spine registers         12914      443.4      529.8      567.8
    memory clock pins          64      489.8      528.3      564.5
    partition registers     44488      473.7      536.8      575.5

The spine is smaller with the new tree, since it no longer waits for late partition registers:

============================  ===========  ===========
Spine                         e12          e16
============================  ===========  ===========
Placed cells                  52,638       48,067
Hold buffers (``HB*``)        5,462        2,493
Clock delay buffers           1,325        599
============================  ===========  ===========

Worst endpoints by class
------------------------

The five worst endpoints of each class in the functional mode, from the sign-off's timing tables (``flow/scripts/worst_endpoints.py``), setup at SS and hold at FF.

Partition, p24 r3 (make signoff at 1b40da1), setup::

    register to register (8689 endpoints)
           +2.1  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[24]$_DFFE_PN_/D
          +13.0  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[35]$_DFFE_PN_/D
          +15.2  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[36]$_DFFE_PN_/D
          +15.7  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[20]$_DFFE_PN_/D
          +16.4  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[25]$_DFFE_PN_/D
    register to memory (835 endpoints)
          +19.1  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[7]
          +24.7  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[5]
          +27.7  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[0]
          +30.3  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[6]
          +32.0  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[2]
    port to register (2698 endpoints)
          +24.2  tuple_valid[0] -> u_ingress/g_entry[9].u_clock_gate/u_cell_clone_7/ENA
          +24.7  tuple_valid[0] -> u_ingress/g_entry[9].u_clock_gate/u_cell_clone_8/ENA
          +25.5  tuple_valid[0] -> u_ingress/g_entry[10].u_clock_gate/u_cell_clone_8/ENA
          +26.6  tuple_valid[0] -> u_ingress/g_entry[10].u_clock_gate/u_cell_clone_7/ENA
          +27.4  tuple_valid[2] -> u_ingress/g_entry[5].stored[94]$_DFF_P_/D
    memory to register (40 endpoints)
          +45.7  g_store[3].u_store_macro/u_macro/rd_out[127] -> u_walker/held_address[6]$_DFFE_PP_/D
          +45.9  g_store[3].u_store_macro/u_macro/rd_out[127] -> u_walker/held_address[8]$_DFFE_PP_/D
          +46.0  g_store[3].u_store_macro/u_macro/rd_out[127] -> u_walker/held_address[4]$_DFFE_PP_/D
          +46.2  g_store[3].u_store_macro/u_macro/rd_out[127] -> u_walker/held_address[5]$_DFFE_PP_/D
          +47.5  g_store[3].u_store_macro/u_macro/rd_out[127] -> u_walker/held_address[9]$_DFFE_PP_/D
    memory to memory (5 endpoints)
          +79.9  g_store[3].u_store_macro/u_macro/rd_out[127] -> g_store[0].u_store_macro/u_macro/we_in
          +80.4  g_store[3].u_store_macro/u_macro/rd_out[127] -> g_store[1].u_store_macro/u_macro/we_in
          +94.1  g_store[3].u_store_macro/u_macro/rd_out[127] -> g_store[2].u_store_macro/u_macro/we_in
         +110.4  g_store[3].u_store_macro/u_macro/rd_out[127] -> g_store[1].u_store_macro/u_macro/ce_in
         +135.2  g_store[3].u_store_macro/u_macro/rd_out[127] -> g_store[2].u_store_macro/u_macro/ce_in
    register to port (138 endpoints)
         +337.0  u_ingress/g_entry[11].stored[96]$_DFF_P_/QN -> scan_out[1]
         +338.9  u_probe_queue/g_entry[1].stored[52]$_DFF_P_/QN -> scan_out[0]
         +407.7  u_control/status_bist_fail$_SDFF_PN0_/QN -> status_bist_fail
         +411.8  u_results/result_data[76]$_SDFF_PN0_/QN -> result_data[76]
         +426.1  u_results/result_data[78]$_SDFF_PN0_/QN -> result_data[78]

Partition, hold::

    port to register (2428 endpoints)
           +9.3  tuple_data[317] -> u_ingress/g_entry[11].stored[61]$_DFF_P_/D
           +9.6  tuple_data[116] -> u_ingress/g_entry[9].stored[116]$_DFF_P_/D
           +9.6  tuple_data[463] -> u_ingress/g_entry[8].stored[79]$_DFF_P_/D
           +9.8  tuple_data[90] -> u_ingress/g_entry[9].stored[90]$_DFF_P_/D
          +10.0  tuple_data[391] -> u_ingress/g_entry[10].stored[7]$_DFF_P_/D
    register to memory (840 endpoints)
           +9.6  u_walker/g_pending[3].stored_word[73]$_DFF_P_/QN -> g_store[3].u_store_macro/u_macro/wd_in[73]
           +9.9  u_walker/g_pending[1].stored_word[45]$_DFF_P_/QN -> g_store[1].u_store_macro/u_macro/wd_in[45]
          +10.0  u_walker/g_pending[3].stored_word[109]$_DFF_P_/QN -> g_store[3].u_store_macro/u_macro/wd_in[109]
          +10.1  u_walker/g_pending[1].stored_word[54]$_DFF_P_/QN -> g_store[1].u_store_macro/u_macro/wd_in[54]
          +10.2  u_walker/g_pending[3].stored_word[72]$_DFF_P_/QN -> g_store[3].u_store_macro/u_macro/wd_in[72]
    register to register (8999 endpoints)
           +9.7  u_results/g_entry[3].stored[112]$_DFF_P_/QN -> u_probe_queue/g_entry[3].stored[78]$_DFF_P_/SI
           +9.7  u_ingress/g_entry[10].stored[70]$_DFF_P_/QN -> u_ingress/g_entry[15].stored[70]$_DFF_P_/SI
          +10.0  u_ingress/g_entry[2].stored[102]$_DFF_P_/QN -> u_ingress/g_entry[11].stored[104]$_DFF_P_/SI
          +10.0  u_ingress/g_entry[10].stored[48]$_DFF_P_/QN -> u_ingress/g_entry[15].stored[48]$_DFF_P_/SI
          +10.1  u_ingress/g_entry[0].stored[59]$_DFF_P_/QN -> u_ingress/g_entry[11].stored[139]$_DFF_P_/SI
    register to port (138 endpoints)
          +45.8  u_results/result_data[10]$_SDFF_PN0_/QN -> result_data[10]
          +46.2  u_results/result_data[106]$_SDFF_PN0_/QN -> result_data[106]
          +46.5  u_results/result_data[32]$_SDFF_PN0_/QN -> result_data[32]
          +47.0  u_results/result_data[36]$_SDFF_PN0_/QN -> result_data[36]
          +47.8  u_results/result_data[31]$_SDFF_PN0_/QN -> result_data[31]

Top, e16, setup::

    port to register (1155 endpoints)
           +3.4  m_axis_tready -> u_egress/u_buffer_north.u_second_gate.u_cell/ENA
           +9.3  s_axis_tdata[74] -> u_ingress/skid_data[74]$_DFF_P_/D
          +10.1  m_axis_tready -> u_egress/u_buffer_north.u_head_gate.u_cell/ENA
          +12.8  s_axis_tdata[361] -> u_ingress/skid_data[361]$_DFF_P_/D
          +13.8  s_axis_tdata[79] -> u_ingress/skid_data[79]$_DFF_P_/D
    register to register (29902 endpoints)
          +50.1  u_partition_7/scan_out[1] -> g_station[2].u_station/u_merge_north.u_buffer/second_data[40]$_DFF_P_/SI
          +65.6  u_control/u_power_sequencer.clock_enable$_SDFF_PN0_/QN -> g_station[3].u_station/g_side[1].u_clock_gate.u_cell/ENA
          +66.2  u_partition_3/scan_out[1] -> g_station[2].u_station/g_side[0].u_result_buffer/g_entry[3].stored_data[35]$_DFF_P_/SI
          +67.6  u_control/u_power_sequencer.clock_enable$_SDFF_PN0_/QN -> g_station[3].u_station/g_side[0].u_clock_gate.u_cell/ENA
          +98.9  u_partition_7/scan_out[0] -> g_station[3].u_station/lane_out_hash[66]$_DFF_P_/SI
    register to port (342 endpoints)
         +198.5  u_egress/m_axis_tdata[252]$_SDFF_PN0_/QN -> m_axis_tdata[252]
         +199.9  u_egress/m_axis_tdata[253]$_SDFF_PN0_/QN -> m_axis_tdata[253]
         +200.0  u_egress/m_axis_tvalid$_SDFFE_PN0P_/QN -> m_axis_tvalid
         +201.4  u_egress/m_axis_tdata[251]$_SDFF_PN0_/QN -> m_axis_tdata[251]
         +215.0  u_egress/m_axis_tdata[124]$_SDFF_PN0_/QN -> m_axis_tdata[124]

Top, hold::

    register to register (30080 endpoints)
           +2.9  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[3].stored_data[103]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[106]$_DFF_P_/D
           +3.0  u_control/u_status_crossing.held[63]$_SDFFE_PN0P_/QN -> u_ingress/skid_data[420]$_DFF_P_/SI
           +3.0  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[120]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[123]$_DFF_P_/D
           +3.3  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[57]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[57]$_DFF_P_/D
           +3.9  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[3]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[3]$_DFF_P_/D
    port to register (840 endpoints)
           +3.1  s_axis_tdata[46] -> u_ingress/head_data[46]$_DFF_P_/D
           +3.8  s_axis_tdata[199] -> u_ingress/head_data[199]$_DFF_P_/D
           +3.9  s_axis_tdata[29] -> u_ingress/head_data[29]$_DFF_P_/D
           +4.0  s_axis_tdata[315] -> u_ingress/head_data[315]$_DFF_P_/D
           +4.2  s_axis_tdata[27] -> u_ingress/head_data[27]$_DFF_P_/D
    register to port (341 endpoints)
          +46.2  u_control/u_register_file.apb_prdata[18]$_SDFF_PN0_/QN -> apb_prdata[18]
          +46.2  u_control/u_register_file.apb_prdata[14]$_SDFF_PN0_/QN -> apb_prdata[14]
          +46.2  u_control/u_register_file.apb_prdata[15]$_SDFF_PN0_/QN -> apb_prdata[15]
          +46.2  u_control/u_register_file.apb_prdata[20]$_SDFF_PN0_/QN -> apb_prdata[20]
          +46.4  u_control/u_register_file.apb_prdata[9]$_SDFF_PN0_/QN -> apb_prdata[9]

What followed
-------------

At the time of this record, ``make signoff`` had not run since 1b40da1, and a run was estimated from the stage times above at about 6 h 40 min. The run that followed is in ``make_signoff.rst``.
