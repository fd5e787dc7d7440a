make signoff with the new clock tree
====================================

``make -j 2 -k signoff`` ran from a clean clone of commit 1b40da1, with an empty build folder, from 13:51:34 UTC. It took the partition through its three closure rounds to SIGNOFF PASS, and was stopped by hand in the top's global route at 16:00:41, because the top could not have finished before the machine's session ended. The same top had been started two hours earlier in a scratch clone of the same commit, on views that are byte for byte those of the run's partition, and it was taken from there to sign-off (run e16 below). So both levels have now been closed with the new tree, but not in one run of ``make signoff``.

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

Not yet checked
---------------

``make signoff`` has not run at commit 3d7cc39, whose top is e16 as signed off here. From the stage times above, a run takes about 1 h 38 min for the partition to its views, 2 h for the top to its first GDS, 1 h 22 min for the closure round and 6 min for the swap and GDS, before the top's sign-off.
