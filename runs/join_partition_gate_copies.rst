Partition clock gate copies (p15)
=================================

Runs p11 to p14 showed that the partition's clock problems came from its clock gates. Each of the 33 RTL gates serves one queue or result entry of 128 to 152 registers, and the placer spreads those registers over up to 100 um, next to the logic that reads them. Behind each gate the tree builder then ran an H-tree over the whole block, whose long leaf nets the global router kept on M2 and M3. At p11 that gave 305 ps of clock slew on 284 pins, and the closure ECO that cut those leaves (p12 to p14, ``join_partition_eco.rst``) made the gated registers later than the rest.

Fix
---

Before the tree is built, ``flow/partition/clock_gate_clones.tcl`` (sourced from ``clock_prep.tcl``) splits each gate's registers by location into clusters of about 20 (k-means on the placed locations), keeps the RTL's gate for the first cluster and gives every other cluster a copy of the gate at its centre, on the same ``CLK``, ``ENA`` and ``SE`` nets. The log of p15::

    clock prep: 33 clock gates swapped to ICGx2_ASAP7_75t_SL
    clock gate clones: 222 copies of 33 clock gates, at most about 20 registers each

Tried first on p11's placement, the tree step ended at -28.8 ps setup against p11's -140.6 ps (placement parasitics, same scripts otherwise). A second idea, a buffer of its own for each memory clock pin instead of a place on the nearest leaf, made the latest leaf 25 ps later (480 against 455 ps) and was dropped.

p15 is a whole run from synthesis with the committed scripts (commit 57f7ff1 for the partition flow). After global routing the flow's repair read +10.3 ps setup and +10.0 ps hold. Detailed routing took 1 h 16 min with no marker left.

ECO on p15
----------

The first round of ``flow/scripts/eco.tcl`` (full mode) split 15 leaf nets with 40 buffers and read +26.5 ps setup and +10.0 ps hold before routing. Its detailed routing stopped ten minutes in::

    [ERROR DRT-1231] Pin u_ingress/g_entry\[4\].stored\[73\]$_DFF_P_/SE does not have access point

The flop was untouched, as in the top's round e7. The script now also reroutes the nets of every cell within a micron of a changed cell in its row (487 changed cells, 1,103 beside them, 3,142 nets). The second attempt passed the first iteration (12,251 markers, then 2,161) and stopped in the second::

    [ERROR DRT-1231] Pin u_probe_queue/g_entry\[7\].stored\[121\]$_DFF_P_/D does not have access point

We stopped there, since each attempt costs 50 minutes, and the hand-off is p15 itself. ``make partition-eco`` still runs the round into its own folder; the views, the sign-off and the own checks read ``build/join_partition/results``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps, endpoints)
     - Hold at FF (ps)
     - Clock slew at TT
     - Port skew
     - Signal slew at SS
   * - p11, before any ECO
     - -55.9 (108)
     - -1.8
     - 305 ps, 284 pins
     - 76 ps
     - 362 ps, 42 pins
   * - p14, third ECO round on p11
     - -42.6 (33)
     - +8.5
     - 73.5 ps, 2 pins
     - 92.5 ps
     - 438 ps, 32 pins
   * - p15, gate copies, no ECO
     - -48.1 (39)
     - +3.8
     - 185.7 ps, 9 pins
     - met
     - 359 ps, 48 pins

The p15 figures are from ``signoff run signoff/join_partition.toml`` on p15's final database. The worst setup path runs from ``u_walker/pending[1]`` to ``u_walker/compare_payload[21]``, and carries a 140 ps hold buffer (``HB4xp67``) that the hold repair put on the launch side, and a launch leaf with 23 sinks and 67 fF, which clocks it 67 ps after the capture register::

    23   67.3287    0.0545    0.0718    0.3231 ^ clkbuf_leaf_13_clk_regs/Y (BUFx24_ASAP7_75t_L)
     2    2.0455    0.0560    0.1406    0.5809 v u_walker/hold4386/Y (HB4xp67_ASAP7_75t_R)
    20   12.4619    0.0195    0.0514    1.2696 ^ clkbuf_leaf_25_clk_regs/Y (BUFx24_ASAP7_75t_L)
                                       -0.0481   slack (VIOLATED)

The 9 clock pins over the slew limit are walker compare registers on one leaf, and the slew misses are ingress read-select inputs (``u_ingress/_10364_/A``, 359 ps). Neither was repaired, since no ECO round finished.
