Worst endpoints by class with the new clock tree
================================================

The five worst endpoints of each class, with their start points, as the sign-off command's timing check read them on extracted parasitics in the functional mode: setup at SS and hold at FF, with 5% derates, 10% on the memories and 30 ps setup and 8 ps hold uncertainty. A class is the kind of start and end point: a port, a memory pin, or any other cell pin (registers, clock gate enables and, at the top, the partitions' pins). The lists were drawn from the check's ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``. Neither level had had a closure round with the new tree.

Partition (p23, sign-off run on the routed database)
----------------------------------------------------

p24, the tree that the flow keeps, has had no sign-off run. OpenSTA on its extraction gives its five worst setup endpoints as the walker's ``compare_key`` bits 33, 24, 35 and 8 (-35.1 to -17.0 ps) and store 1's ``addr_in[7]`` (-18.1 ps), the same paths as p23's below, and its worst hold at FF as +0.4 ps.

Setup at SS::

    register to register (8579 endpoints)
        -39.9  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[35]$_DFFE_PN_/D
        -22.1  u_walker/pending[1]$_SDFF_PN0_/QN -> u_walker/compare_key[44]$_DFFE_PN_/D
        -17.9  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[5]$_DFFE_PN_/D
        -14.5  u_walker/pending[1]$_SDFF_PN0_/QN -> u_walker/compare_key[1]$_DFFE_PN_/D
        -11.1  u_walker/read_address[0]$_DFFE_PP_/QN -> u_walker/compare_key[24]$_DFFE_PN_/D
    register to memory (840 endpoints)
         -0.5  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[0]
         +0.4  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[4]
         +2.2  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[6]
         +2.8  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[1]
         +3.1  u_probe_queue/oldest_index[0]$_SDFFE_PN0P_/QN -> g_store[1].u_store_macro/u_macro/addr_in[3]
    port to register (2698 endpoints)
        +17.9  tuple_valid[1] -> u_ingress/g_entry[9].stored[114]$_DFF_P_/D
        +18.2  tuple_valid[1] -> u_ingress/g_entry[9].stored[123]$_DFF_P_/D
        +20.5  tuple_valid[1] -> u_ingress/g_entry[9].u_clock_gate/u_cell_clone_9/ENA
        +22.5  tuple_valid[1] -> u_ingress/g_entry[9].u_clock_gate/u_cell_clone_7/ENA
        +24.9  tuple_valid[1] -> u_ingress/g_entry[13].stored[72]$_DFF_P_/D
    memory to register (150 endpoints)
        +31.6  g_directory[0].u_directory_macro/u_macro/rdata_out[43] -> u_probe_queue/g_entry[5].u_clock_gate/u_cell/ENA
        +35.5  g_directory[0].u_directory_macro/u_macro/rdata_out[43] -> u_probe_queue/g_entry[5].u_clock_gate/u_cell_clone_1/ENA
        +78.3  g_directory[0].u_directory_macro/u_macro/rdata_out[45] -> u_probe_queue/g_entry[0].u_clock_gate/u_cell_clone_1/ENA
        +79.5  g_directory[0].u_directory_macro/u_macro/rdata_out[45] -> u_probe_queue/g_entry[6].u_clock_gate/u_cell_clone_1/ENA
        +81.4  g_directory[0].u_directory_macro/u_macro/rdata_out[43] -> u_probe_queue/g_entry[3].u_clock_gate/u_cell_clone_1/ENA
    register to port (138 endpoints)
       +336.8  u_probe_queue/g_entry[1].stored[52]$_DFF_P_/QN -> scan_out[0]
       +348.1  u_ingress/g_entry[11].stored[96]$_DFF_P_/QN -> scan_out[1]
       +415.9  u_control/status_bist_fail$_SDFF_PN0_/QN -> status_bist_fail
       +420.4  u_results/result_data[78]$_SDFF_PN0_/QN -> result_data[78]
       +422.8  u_control/status_idle$_SDFF_PN0_/QN -> status_idle

Hold at FF::

    register to register (9017 endpoints)
         +5.8  u_results/result_data[19]$_SDFF_PN0_/QN -> u_ingress/g_entry[1].stored[95]$_DFF_P_/SI
         +6.7  u_ingress/out_data[108]$_DFF_P_/QN -> u_directory/update_data[108]$_DFF_P_/D
         +6.8  u_directory/update_data[106]$_DFF_P_/QN -> u_probe_queue/g_entry[4].stored[106]$_DFF_P_/D
         +7.3  u_ingress/g_entry[1].stored[15]$_DFF_P_/QN -> u_ingress/g_entry[9].stored[15]$_DFF_P_/SI
         +7.6  u_ingress/g_entry[9].stored[89]$_DFF_P_/QN -> u_ingress/g_entry[7].stored[88]$_DFF_P_/SI
    register to memory (840 endpoints)
         +9.2  u_walker/g_pending[1].stored_word[25]$_DFF_P_/QN -> g_store[1].u_store_macro/u_macro/wd_in[25]
         +9.8  u_walker/g_pending[3].stored_word[113]$_DFF_P_/QN -> g_store[3].u_store_macro/u_macro/wd_in[113]
        +10.5  u_walker/g_pending[0].stored_word[113]$_DFF_P_/QN -> g_store[0].u_store_macro/u_macro/wd_in[113]
        +10.9  u_walker/g_pending[0].stored_word[112]$_DFF_P_/QN -> g_store[0].u_store_macro/u_macro/wd_in[112]
        +11.1  u_walker/g_pending[3].stored_word[115]$_DFF_P_/QN -> g_store[3].u_store_macro/u_macro/wd_in[115]
    port to register (2410 endpoints)
        +21.9  tuple_data[89] -> u_ingress/g_entry[1].stored[89]$_DFF_P_/D
        +22.1  tuple_data[85] -> u_ingress/g_entry[3].stored[85]$_DFF_P_/D
        +22.2  tuple_data[86] -> u_ingress/g_entry[3].stored[86]$_DFF_P_/D
        +22.5  tuple_data[4] -> u_ingress/g_entry[14].stored[4]$_DFF_P_/D
        +22.6  tuple_data[4] -> u_ingress/g_entry[10].stored[4]$_DFF_P_/D
    register to port (138 endpoints)
        +44.2  u_results/result_data[32]$_SDFF_PN0_/QN -> result_data[32]
        +45.2  u_results/result_data[36]$_SDFF_PN0_/QN -> result_data[36]
        +45.6  u_results/result_data[31]$_SDFF_PN0_/QN -> result_data[31]
        +47.3  u_results/result_data[34]$_SDFF_PN0_/QN -> result_data[34]
        +47.8  u_results/result_data[28]$_SDFF_PN0_/QN -> result_data[28]

Top (e15 with p24 inside, ``signoff run --only timing``)
--------------------------------------------------------

Setup at SS::

    port to register (1155 endpoints)
        +12.7  s_axis_tdata[138] -> u_ingress/skid_data[138]$_DFF_P_/D
        +22.1  m_axis_tready -> u_egress/u_buffer_south.u_second_gate.u_cell/ENA
        +27.1  m_axis_tready -> u_egress/m_axis_tkeep[28]$_SDFFE_PN0P_/D
        +28.0  m_axis_tready -> u_egress/m_axis_tkeep[25]$_SDFFE_PN0P_/D
        +28.1  m_axis_tready -> u_egress/m_axis_tkeep[26]$_SDFFE_PN0P_/D
    register to register (29902 endpoints)
        +38.9  u_control/u_power_sequencer.clamp$_SDFF_PN1_/QN -> g_station[3].u_station/g_side[1].u_result_buffer/g_entry[0].stored_data[23]$_DFF_P_/D
        +39.2  u_control/u_power_sequencer.clamp$_SDFF_PN1_/QN -> g_station[3].u_station/g_side[1].u_result_buffer/g_entry[0].stored_data[24]$_DFF_P_/D
        +40.0  u_control/u_power_sequencer.clamp$_SDFF_PN1_/QN -> g_station[3].u_station/g_side[1].u_result_buffer/g_entry[0].stored_data[46]$_DFF_P_/D
        +40.1  u_control/u_power_sequencer.clamp$_SDFF_PN1_/QN -> g_station[3].u_station/g_side[1].u_result_buffer/g_entry[2].stored_data[23]$_DFF_P_/D
        +40.4  u_control/u_power_sequencer.clamp$_SDFF_PN1_/QN -> g_station[3].u_station/g_side[1].u_result_buffer/g_entry[1].stored_data[23]$_DFF_P_/D
    register to port (342 endpoints)
       +166.8  u_egress/m_axis_tdata[129]$_SDFF_PN0_/QN -> m_axis_tdata[129]
       +186.6  u_egress/m_axis_tvalid$_SDFFE_PN0P_/QN -> m_axis_tvalid
       +198.0  u_egress/m_axis_tdata[251]$_SDFF_PN0_/QN -> m_axis_tdata[251]
       +202.1  u_egress/m_axis_tlast$_SDFFE_PN0P_/QN -> m_axis_tlast
       +205.2  u_egress/m_axis_tdata[16]$_SDFF_PN0_/QN -> m_axis_tdata[16]

Hold at FF::

    port to register (902 endpoints)
         -1.8  s_axis_tdata[446] -> u_ingress/skid_data[446]$_DFF_P_/D
         -1.4  s_axis_tdata[13] -> u_ingress/head_data[13]$_DFF_P_/D
         -1.1  s_axis_tdata[496] -> u_ingress/head_data[496]$_DFF_P_/D
         -0.1  s_axis_tdata[246] -> u_ingress/head_data[246]$_DFF_P_/D
         +0.3  s_axis_tdata[365] -> u_ingress/head_data[365]$_DFF_P_/D
    register to register (30016 endpoints)
         -0.7  g_station[3].u_station/g_side[1].u_result_buffer/g_entry[0].stored_data[2]$_DFF_P_/QN -> g_station[3].u_station/u_merge_north.u_buffer/second_data[2]$_DFF_P_/D
         +0.0  g_station[3].u_station/g_side[1].u_result_buffer/g_entry[0].stored_data[59]$_DFF_P_/QN -> g_station[3].u_station/u_merge_north.u_buffer/second_data[59]$_DFF_P_/D
         +4.0  g_station[3].u_station/g_side[1].u_result_buffer/g_entry[3].stored_data[81]$_DFF_P_/QN -> g_station[3].u_station/u_merge_north.u_buffer/second_data[81]$_DFF_P_/D
         +4.1  g_station[3].u_station/g_side[1].u_result_buffer/g_entry[1].stored_data[99]$_DFF_P_/QN -> g_station[3].u_station/u_merge_north.u_buffer/second_data[102]$_DFF_P_/D
         +5.3  g_station[3].u_station/g_side[1].u_result_buffer/g_entry[0].stored_data[5]$_DFF_P_/QN -> g_station[3].u_station/u_merge_north.u_buffer/second_data[5]$_DFF_P_/D
    register to port (341 endpoints)
        +44.8  u_control/u_register_file.apb_prdata[14]$_SDFF_PN0_/QN -> apb_prdata[14]
        +45.1  u_control/u_register_file.apb_prdata[16]$_SDFF_PN0_/QN -> apb_prdata[16]
        +45.7  u_control/u_register_file.apb_prdata[15]$_SDFF_PN0_/QN -> apb_prdata[15]
        +45.8  u_control/u_register_file.apb_prdata[18]$_SDFF_PN0_/QN -> apb_prdata[18]
        +46.1  u_control/u_register_file.apb_prdata[12]$_SDFF_PN0_/QN -> apb_prdata[12]

The top meets setup by 12.7 ps (e12: +7.0 ps) and misses hold at FF by 1.8 ps on 5 endpoints in the functional mode and by 4.5 ps on 41 in shift, on the input stream's skid and head registers and one station 3 merge register. One clamp input reads 344 ps of slew at SS against 320. These are what the top's closure round repairs, and it has not yet been run on e15.
