make signoff at eede22c: both levels to a verdict
=================================================

This is the run from which the README's table of targets comes. It built both levels with the new clock tree from a clean clone with an empty build folder, ran the sign-off command at both levels with ``--record``, then the IR sum and the project's own scripts on the routed results.

How it ran
----------

``make -j 2 -k signoff`` started at 21:03:05 UTC in a clean clone of commit 6c8616f, with an empty build folder. That commit gave both sign-off runs ``--release`` beside ``--record``. The partition built to its views in 1 h 17 min, and its sign-off run then stopped at once::

    signoff run signoff/join_partition.toml -j 4 --release --record --out build/signoff/join_partition
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The top's run would have stopped the same way, so the make was stopped at 22:39 in the top's global route, and the clone was moved to commit eede22c, which takes ``--release`` out of ``make signoff`` again and adds ``make release`` for a run of its own. The two commits differ in the Makefile's sign-off recipes only. ``make -j 2 -k signoff`` then started again at 22:39:46 in the same clone and build folder. Each stage is redone when the content of its inputs changes, so it kept the partition and the top's stages up to the clock tree, ran the top's route again from the start, and ran everything after it.

So every database of this run was built by ``make signoff`` from an empty folder, by the same flow files, in two invocations, and the second invocation reached the verdicts. The partition's LEF and Liberty views are byte for byte those of p24 r3 (``closure_e16.rst``), from which the top e16 was built, and its GDS matches p24 r3's record by record apart from the date stamps of the library and its structures, and its sign-off figures equal p24 r3's, so ``runs/signoff.csv`` kept its partition rows unchanged.

Partition
---------

Stage times of the partition from the first invocation, from the times at which each stage wrote its result (``flow/scripts/stage_times.py``)::

    synthesis        0:00:37      eco round 1      0:19:32
    floorplan        0:00:45      eco round 2      0:22:37
    placement        0:03:18      eco round 3      0:10:17
    clock tree       0:00:42      eco GDS          0:01:06
    global route     0:05:22      views            0:00:52
    detailed route   0:10:55
    final report     0:00:22
    GDS              0:01:06      total to views   1:17:31

Its sign-off run in the second invocation (4 jobs, beside the top's route) took 28 min 6 s and gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 688 s
    PASS  clocks       10 of 10 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  gatesim      20 of 20 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  mutants      2 of 2 items passed, 1686 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked copy beside it. The figures: setup +2.1 ps at SS, hold +9.3 ps at FF, clock slew 43.5 ps at TT, port skew 25.4 ps, IR drop 0.68% (4.74 mV) at 31.8 mW, 25,783 placed cells, 53.8% utilisation, no DRC marker, mutants 90% and 80% (control), line and branch coverage 99.4% and 99.2%.

Top
---

The top's stages, the synthesis to the clock tree from the first invocation, the rest from the second::

    synthesis        0:00:46      global route     0:14:06 (from 22:39:46)
    floorplan        0:00:58      detailed route   0:58:28
    placement        0:04:51      final report     0:05:36
    clock tree       0:03:16      GDS              0:00:15
                                  closure round    1:09:16 (with its final report)
                                  swap and GDS     0:11:29
                                  sign-off         0:46:37 (8 jobs)

The closure round (``flow/engine/eco.mk``, 11 threads) buffered ``scan_out[4]`` (558.7 ps of slew), moved the 7 registers that lay more than 40 um from their leaf buffer to nearer leaves of the same root, changed 1,115 cells in all, and routed every signal net again, clean in its 10th iteration (24,646 markers at the start, then 3,624, and 0 at the end). The swap changed no driver (``slew swap: 0 drivers swapped``). The top's DEF and netlist after the swap are byte for byte those of e16 r1b (``closure_e16.rst``), and its GDS matches e16 r1b's record by record apart from the date stamps, so the run is named e16 r1b below.

The sign-off command passed every check that applies::

    PASS  slack        54 of 54 items passed, 547 s
    PASS  electrical   19 of 19 items passed, 546 s
    PASS  clocks       21 of 21 items passed, 985 s
    PASS  gatesim      20 of 20 items passed, 1022 s
    PASS  routing      6 of 6 items passed, 1365 s
    PASS  ir           3 of 3 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 2796 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS join_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================================  ==========  ===================================================
Figure                                     Limit       e16 r1b with p24 r3
=========================================  ==========  ===================================================
Setup at SS                                0           +0.8 ps (``s_axis_tdata[483]`` to its skid register)
Hold, worst mode and corner                0           +1.4 ps (shift at FF); +2.0 ps in func at FF
Clock slew at TT                           60 ps       41.8 ps (0 of 13,083 pins over)
Port skew, worst                           50 ps       36.8 ps; ``clk`` ports 17.6 ps at SS
Signal slew at SS                          320 ps      306.8 ps
Mean ``clk`` arrival, spine registers      none        510.6 ps at SS, 411.9 ps at TT, 360.1 ps at FF
IR drop at the workload (top's share)      1.6%        1.20% ``VDD``, 1.54% ``VDD_JN``, 1.13% ``VSS``
Power at the workload                      none        284.8 mW: 30.3 mW on ``VDD``, 254.6 mW on ``VDD_JN``
Spine cells placed                         none        48,070 (8,569.6 um2)
DRC markers, router markers                none        0, 0
Mutants (all, control)                     85%, 70%    93.3%, 90%
Line and branch coverage                   90%         99.8%, 99.7%
=========================================  ==========  ===================================================

The power per rail is the total power that the sign-off's IR solver spread over each net (``ir/VDD.log`` and ``ir/VDD_JN.log``): 43 mA from ``VDD`` and 364 mA from ``VDD_JN`` at 0.70 V on the workload, and 54 mA and 455 mA at the specification's 1.25 times that.

Own scripts
-----------

The IR sum ran after the top's sign-off, and the own scripts beside it, all in the same ``make signoff``. Every one passed:

==========================  ====================  =====================================================
Script                      Limit                 Release build (p24 r3, e16 r1b)
==========================  ====================  =====================================================
``check-ir-sum``            2.4% at a partition   1.77% to 2.21% (top's ``VDD_JN`` drop at a partition plus the partition's own 0.68%)
``check-clock``             600 ps, skew 100 ps   574.5 ps of insertion, 93.3 ps of skew over 57,466 ``clk`` sinks at SS
``flat-timing``             0                     setup +0.8 ps (off, SS) and +2.3 ps (func, SS), hold +2.0 ps (FF), every mode
``check-slvt``              35%                   17.6% partition, 18.9% spine, 17.9% in all
``check-utilisation``       52%, channels 12 um   53.8% routed partition, channels 11.976 to 12.000 um
scan shift                  every chain           16 top chains, 18,054 cycles, 231,228 bits; 2 partition chains, 22,372 bits
four-state simulation       no unknown            1,419 cycles, 0 errors
power-off simulation        no unknown, matched   0 of 13,083 spine flops unknown over 906 cycles, 3 batches matched after power-up
==========================  ====================  =====================================================

The clock arrivals at SS, from ``make check-clock``::

    group                    pins   min (ps)   max (ps)  late (ps)
    spine registers         12914      442.6      528.3      566.1
    memory clock pins          64      489.6      527.4      563.6
    partition registers     44488      473.5      535.9      574.5

``make clock-report`` (commit 250fb20, on this run's databases) gives ``clk`` 420.3 ps of insertion and 75.5 ps of skew at FF, ``pclk`` 664.7 ps at SS and 421.6 ps at FF, and ``scan_clk`` in shift 597.0 ps at SS and 433.0 ps at FF. The specification limits ``clk`` only.

Worst endpoints by class
------------------------

The five worst endpoints of each class in the functional mode, from the sign-off's timing tables (``flow/scripts/worst_endpoints.py``), setup at SS and hold at FF.

Partition, setup::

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

Top, setup::

    port to register (1155 endpoints)
           +0.8  s_axis_tdata[483] -> u_ingress/skid_data[483]$_DFF_P_/D
           +6.3  m_axis_tready -> u_egress/u_buffer_north.u_second_gate.u_cell/ENA
           +7.5  s_axis_tdata[74] -> u_ingress/skid_data[74]$_DFF_P_/D
          +10.1  s_axis_tdata[81] -> u_ingress/skid_data[81]$_DFF_P_/D
          +11.0  m_axis_tready -> u_egress/u_buffer_north.u_head_gate.u_cell/ENA
    register to register (29902 endpoints)
          +51.1  u_partition_7/scan_out[1] -> g_station[2].u_station/u_merge_north.u_buffer/second_data[40]$_DFF_P_/SI
          +67.1  u_partition_3/scan_out[1] -> g_station[2].u_station/g_side[0].u_result_buffer/g_entry[3].stored_data[35]$_DFF_P_/SI
          +74.7  u_control/u_power_sequencer.clock_enable$_SDFF_PN0_/QN -> g_station[3].u_station/g_side[1].u_clock_gate.u_cell/ENA
          +76.7  u_control/u_power_sequencer.clock_enable$_SDFF_PN0_/QN -> g_station[3].u_station/g_side[0].u_clock_gate.u_cell/ENA
         +104.6  u_partition_7/scan_out[0] -> g_station[3].u_station/lane_out_hash[66]$_DFF_P_/SI
    register to port (342 endpoints)
         +199.2  u_egress/m_axis_tdata[252]$_SDFF_PN0_/QN -> m_axis_tdata[252]
         +200.7  u_egress/m_axis_tdata[251]$_SDFF_PN0_/QN -> m_axis_tdata[251]
         +200.9  u_egress/m_axis_tdata[253]$_SDFF_PN0_/QN -> m_axis_tdata[253]
         +211.9  u_egress/m_axis_tvalid$_SDFFE_PN0P_/QN -> m_axis_tvalid
         +216.2  u_egress/m_axis_tdata[124]$_SDFF_PN0_/QN -> m_axis_tdata[124]

Top, hold::

    register to register (30092 endpoints)
           +2.0  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[3].stored_data[103]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[106]$_DFF_P_/D
           +2.8  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[57]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[57]$_DFF_P_/D
           +3.6  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[120]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[123]$_DFF_P_/D
           +3.6  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[3]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[3]$_DFF_P_/D
           +4.0  g_station[3].u_station/g_side[0].u_result_buffer/g_entry[0].stored_data[96]$_DFF_P_/QN -> g_station[3].u_station/u_merge_south.u_buffer/second_data[99]$_DFF_P_/D
    port to register (828 endpoints)
           +4.3  s_axis_tdata[46] -> u_ingress/head_data[46]$_DFF_P_/D
           +5.1  s_axis_tdata[27] -> u_ingress/head_data[27]$_DFF_P_/D
           +5.7  s_axis_tdata[315] -> u_ingress/head_data[315]$_DFF_P_/D
           +6.1  s_axis_tdata[230] -> u_ingress/skid_data[230]$_DFF_P_/D
           +6.4  s_axis_tdata[62] -> u_ingress/head_data[62]$_DFF_P_/D
    register to port (341 endpoints)
          +46.0  u_control/u_register_file.apb_prdata[14]$_SDFF_PN0_/QN -> apb_prdata[14]
          +46.2  u_control/u_register_file.apb_prdata[9]$_SDFF_PN0_/QN -> apb_prdata[9]
          +46.3  u_control/u_register_file.apb_prdata[13]$_SDFF_PN0_/QN -> apb_prdata[13]
          +46.4  u_control/u_register_file.apb_prdata[20]$_SDFF_PN0_/QN -> apb_prdata[20]
          +46.4  u_control/u_register_file.apb_prdata[11]$_SDFF_PN0_/QN -> apb_prdata[11]

Surviving mutants
-----------------

The mutant checks passed their bars (85% of all, 70% of control), but these mutants of the runs' samples survived. The tests and proofs written for them afterwards are in ``runs/mutants.rst``::

    partition, all (3 of 30):
      partition_control.sv:33    '!clear_active' stuck at 1 in the logic of u_control.table_ready
      partition_walker.sv:194    held_resume stuck at 0 in the logic of u_walker.held_wants
      partition_directory.sv:215 bit 0 of the write-mask constant inverted (g_directory[0])
    partition, control (4 of 20 not caught; the command proved 1 other equivalent):
      partition_ingress.sv:146   'count != 5'd0' stuck at 0 in the logic of u_ingress.busy
      partition_control.sv:71    clear_finish inverted in the logic of status_bist_done
      partition_directory.sv:73  bist_read stuck at 1 in the logic of directory_read_enable
      partition_control.sv:56    status_bist_fail stuck at 0
    top, all (2 of 30, 1 more set aside by the command's rule):
      partition_bist_check.sv:24 the BIST start held at 0 as the condition of 'fail <= 0' (u_partition_7)
      station.sv:212             bit 1 of the station's status_bist_fail reset value stuck at 0
    top, control (2 of 20):
      partition_walker.sv:195    held_entry_marker stuck at 1 in the logic of held_marker_issue
      partition_walker.sv:263    held_read_offset[1] inverted

Release bars
------------

``make release`` ran in the same clone after the recorded runs, each level in a folder of its own, with the release bars: no item may be open, and every recorded figure must lie within 2% of ``runs/signoff.csv``, which the recorded runs had just written. The partition's run (4 jobs, 23:09 to 23:37, beside the top's detailed route) and the top's (8 jobs, 02:13 to 03:01) both passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS join_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2886 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS join_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which has no locked copy beside it; CI runs it on the project's own checkout.

Time
----

From the clean clone to the last verdict took 5 h 2 min 32 s: 1 h 36 min 41 s in the first invocation, stopped in the top's global route, and 3 h 25 min 51 s in the second, which redid the 9 minutes of global route that the stop had cut off. The estimate of 6 h 40 min came from stage times measured beside other runs.
