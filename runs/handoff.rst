Hand-off views
==============

Current build (e19)
-------------------

``make -j 2 -k handoff ir-maps`` ran after the sign-off runs of e19 (``presetn_fault.rst``), in the same build, on the partition p24 r3 (``build/join_partition/eco_3``) and the top e19 with p24 r3 inside (``build/join_engine/swap``), from 03:43 to 03:48 UTC. The partition's views are those of e18's hand-off, byte for byte in size. The top's GDS is 144,498,582 B, its LEF 167,903 B, its slow Liberty 729,876 B, its netlist 11,705,408 B with 26,675,681 B with supplies, and its SPEF 90,348,518 B.

That manifest gave the top SIGNOFF FAIL, since the top's full runs until then had failed ``levels`` on a stale partition verdict. After the top's passing run, ``make -j 2 -k handoff ir-maps`` ran again from 05:24 to 05:27 UTC. It found every view up to date and wrote only the manifest, which names commit 78a8031 with a clean tree and gives both levels SIGNOFF PASS, each on the database that its run judged. The five IR pictures it drew equal the committed ones byte for byte.

``make handoff-liberty-check`` passed, with all 870 stream port bits within 5 ps::

    Port           Figure           Bits  Routed, ps  Liberty, ps  Largest difference, ps  At
    m_axis_tdata   clock to output  256   705.65      705.30       -1.39                   m_axis_tdata[8]
    m_axis_tkeep   clock to output  32    673.90      673.35       -0.55                   m_axis_tkeep[16]
    m_axis_tlast   clock to output  1     656.60      655.44       -1.16                   m_axis_tlast
    m_axis_tvalid  clock to output  1     780.03      779.66       -0.37                   m_axis_tvalid
    s_axis_tready  clock to output  1     755.73      752.60       -3.13                   s_axis_tready
    m_axis_tready  setup            1     -94.34      -94.34       +0.00                   m_axis_tready
    s_axis_tdata   setup            512   -82.52      -82.52       -0.01                   s_axis_tdata[445]
    s_axis_tkeep   setup            64    -100.55     -100.55      +0.00                   s_axis_tkeep[63]
    s_axis_tlast   setup            1     -182.02     -182.02      +0.00                   s_axis_tlast
    s_axis_tvalid  setup            1     -80.92      -80.92       +0.00                   s_axis_tvalid

``make ir-maps`` drew the drop from e19's sign-off run and the partition's run at the workload's power (284.96 mW at the top, 31.8 mW in a partition):

=============================================  ===========  ======================================
Picture                                        Worst drop   At
=============================================  ===========  ======================================
``ir_join_engine_VDD.svg``                     8.53 mV      a clock leaf buffer at (81.5, 170.9) um
``ir_join_engine_VDD_JN.svg``                  10.75 mV     ``u_partition_6`` at (401.5, 260.7) um
``ir_join_engine_VSS.svg``                     7.94 mV      ``u_partition_3`` at (559.7, 78.4) um
``ir_join_partition_VDD.svg``                  4.74 mV      (65.3, 87.8) um in the partition
``ir_join_partition_VSS.svg``                  2.63 mV      (111.1, 84.2) um in the partition
=============================================  ===========  ======================================

Mended build (e18)
------------------

``make handoff`` ran after the sign-off of e18 (``route_slew.rst``), in the same build, on the partition p24 r3 (``build/join_partition/eco_3``) and the top e18 with p24 r3 inside (``build/join_engine/swap``), from 18:25 to 18:33 UTC. The manifest gives both levels SIGNOFF PASS, each on the database that its run judged. It names commit 363d632 with two tracked files changed in the tree, documents that were being edited while the views were written. The partition's views have the sizes of release 1.0's, since the partition has not changed.

=================  ===============  ===============
View               join_partition   join_engine
=================  ===============  ===============
GDS                44,254,948 B     144,826,058 B
LEF                121,029 B        167,899 B
Liberty, SS        486,788 B        729,841 B
Netlist            4,850,150 B      11,699,420 B
Netlist, supplies  8,837,907 B      26,775,003 B
SPEF, each corner  49,482,055 B     90,806,732 B
=================  ===============  ===============

``make handoff-liberty-check`` passed, with all 870 stream port bits within 5 ps::

    Port           Figure           Bits  Routed, ps  Liberty, ps  Largest difference, ps  At
    m_axis_tdata   clock to output  256   764.40      764.01       -0.86                   m_axis_tdata[240]
    m_axis_tkeep   clock to output  32    698.16      697.58       -0.63                   m_axis_tkeep[4]
    m_axis_tlast   clock to output  1     657.05      655.75       -1.30                   m_axis_tlast
    m_axis_tvalid  clock to output  1     786.41      786.07       -0.34                   m_axis_tvalid
    s_axis_tready  clock to output  1     795.01      794.62       -0.39                   s_axis_tready
    m_axis_tready  setup            1     -98.34      -98.34       +0.00                   m_axis_tready
    s_axis_tdata   setup            512   -77.06      -77.06       +0.01                   s_axis_tdata[506]
    s_axis_tkeep   setup            64    -66.52      -66.52       -0.01                   s_axis_tkeep[63]
    s_axis_tlast   setup            1     -222.87     -222.87      +0.00                   s_axis_tlast
    s_axis_tvalid  setup            1     -49.72      -49.72       +0.00                   s_axis_tvalid

``make ir-maps`` drew the drop from e18's sign-off run and the partition's run at the workload's power (284.96 mW at the top, 31.8 mW in a partition):

=============================================  ===========  ======================================
Picture                                        Worst drop   At
=============================================  ===========  ======================================
``ir_join_engine_VDD.svg``                     8.16 mV      a clock leaf buffer at (75.9, 150.4) um
``ir_join_engine_VDD_JN.svg``                  10.75 mV     ``u_partition_6`` at (401.5, 260.7) um
``ir_join_engine_VSS.svg``                     8.28 mV      a clock buffer at (29.5, 165.8) um
``ir_join_partition_VDD.svg``                  4.74 mV      (65.3, 87.8) um in the partition
``ir_join_partition_VSS.svg``                  2.63 mV      (111.1, 84.2) um in the partition
=============================================  ===========  ======================================

Release 1.0
-----------

``make handoff`` ran in the clone of ``make signoff`` at commit eede22c (``make_signoff.rst``), on the partition p24 r3 (``build/join_partition/eco_3``) and the top e16 r1b with p24 r3 inside (``build/join_engine/swap``). The partition's views were written at 23:40 UTC, after its sign-off run, and the top's from 01:20 to 01:23, while the top's sign-off ran, one OpenROAD session at a time on 2 threads. ``make handoff`` ran once more after both sign-off runs had ended, and wrote only the manifest again. The manifest gives both levels SIGNOFF PASS, each on the database that its run judged (``6_final.odb`` and ``6_final.gds`` match the run's inputs). It notes one tracked file changed in the clone's tree: ``runs/signoff.csv``, which the recorded runs rewrote. The partition's GDS, LEF and three Liberty views are byte for byte the views that the top was built and signed off with.

=================  ===============  ===============
View               join_partition   join_engine
=================  ===============  ===============
GDS                44,254,948 B     144,055,564 B
LEF                121,029 B        167,900 B
Liberty, SS        486,788 B        729,871 B
Netlist            4,850,150 B      11,628,969 B
Netlist, supplies  8,837,907 B      26,601,246 B
SPEF, each corner  49,482,055 B     89,690,988 B
=================  ===============  ===============

Liberty read-back
~~~~~~~~~~~~~~~~~

``make handoff-liberty-check`` times the top's slow Liberty view in OpenSTA and compares it with OpenSTA on the routed top, the same database and SPEF at SS. Neither side has derates or uncertainty, because the Liberty view carries none. It passed, with all 870 stream port bits within its limit of 5 ps:

==================  ===============  ====  ===========  ============  =======================================
Port                Figure           Bits  Routed (ps)  Liberty (ps)  Largest difference (ps)
==================  ===============  ====  ===========  ============  =======================================
``m_axis_tdata``    clock to output  256   774.78       774.51        -1.95 (bit 111)
``m_axis_tkeep``    clock to output  32    698.97       698.14        -0.83 (bit 19)
``m_axis_tlast``    clock to output  1     755.20       754.65        -0.55
``m_axis_tvalid``   clock to output  1     762.74       762.44        -0.30
``s_axis_tready``   clock to output  1     680.26       677.77        -2.49
``m_axis_tready``   setup            1     -112.22      -112.22       0.00
``s_axis_tdata``    setup            512   -69.74       -69.74        -0.01 (bit 332)
``s_axis_tkeep``    setup            64    -142.60      -142.60       -0.01 (bit 49)
``s_axis_tlast``    setup            1     -211.62      -211.62       0.00
``s_axis_tvalid``   setup            1     -125.86      -125.86       0.00
==================  ===============  ====  ===========  ============  =======================================

Clock to output is 0.3 to 2.5 ps early in the view, most likely because the model's table leaves out the wire resistance from the last buffer to the port under the 5 fF load. With the new tree, clock to output is about 150 ps shorter than in e12's views (922.04 ps on ``m_axis_tdata`` there), and the setup arcs about 170 ps less negative, since both carry the clock insertion. The check was seen to fail on a copy of e12's view without ``m_axis_tlast`` and ``s_axis_tdata[7]``, and with its limit set to 2 ps.

IR maps
~~~~~~~

``make ir-maps`` drew the static drop of each supply net from the two sign-off runs of ``make signoff`` at eede22c, at the workload's power (284.8 mW at the top, 31.8 mW in a partition). At the specification's 1.25 times that power every value is 1.25 times larger. The sign-off's own figures are the ones that count:

=============================================  ===========  ======================================
Picture                                        Worst drop   At
=============================================  ===========  ======================================
``ir_join_engine_VDD.svg``                     8.43 mV      a clock leaf buffer at (69.8, 148.8) um
``ir_join_engine_VDD_JN.svg``                  10.75 mV     ``u_partition_6`` at (401.5, 260.7) um
``ir_join_engine_VSS.svg``                     7.94 mV      ``u_partition_3`` at (559.7, 78.4) um
``ir_join_partition_VDD.svg``                  4.74 mV      (65.3, 87.8) um in the partition
``ir_join_partition_VSS.svg``                  2.63 mV      (111.1, 84.2) um in the partition
=============================================  ===========  ======================================

The top's solver treats each partition as one node, so the ``VDD_JN`` picture shows eight points.

Notes
~~~~~

- The kit's memories have no layout, so the GDS check lets only ``fake*`` cells be empty. It failed on a top GDS whose ``join_partition`` cell was emptied.
- The top's database has no supply terminals. The netlist session adds ``VDD``, ``VDD_JN`` and ``VSS`` pins on the M9 straps for the LEF and the netlist with supplies, without writing the database back. The top's Liberty has no supply pins.
- The top's Liberty views give ``min_clock_tree_path`` above ``max_clock_tree_path`` at TT and FF (462 against 346 ps at TT in e12's views), since OpenSTA leaves the partitions' own trees out of those arcs. OpenSTA uses them only with ideal clocks, and the read-back with ideal clocks went wrong, so the manifest says the views are timed with propagated clocks.
- ``write_timing_model`` keeps the constraints' ``BUFx2`` driver in the setup arcs of the data inputs, so a user who adds a driver counts it twice, which is pessimistic.
- Not run: ``make handoff`` with ``-j``.
