Hand-off views of p20 and e12
=============================

``make handoff`` was run on the signed-off hand-off, the partition p20 (``build/join_partition/eco_4``) and the top e12 with p20 inside (``build/join_engine/swap``), at commit 684a483 with the hand-off rules not yet committed. It wrote the 27 views of both levels and the manifest in 7 min 17 s, one OpenROAD session at a time on 2 threads, and a second run from an empty folder gave byte-identical files. The partition's GDS, LEF and three Liberty views came out byte-identical to the views that e12 was signed off with. The manifest found both databases in their sign-off runs' inputs and gave both SIGNOFF PASS.

=================  ===============  ===============
View               join_partition   join_engine
=================  ===============  ===============
GDS                46,983,946 B     152,713,164 B
LEF                121,030 B        167,900 B
Liberty, SS        486,914 B        730,580 B
Netlist            5,297,943 B      12,208,233 B
Netlist, supplies  9,173,819 B      27,155,881 B
SPEF, each corner  52,444,979 B     98,967,633 B
=================  ===============  ===============

Liberty read-back
-----------------

``make handoff-liberty-check`` times the top's slow Liberty view in OpenSTA and compares it with OpenSTA on the routed top, the same database and SPEF at SS. Neither side has derates or uncertainty, because the Liberty view carries none. The check passed, with all 870 stream port bits within its limit of 5 ps:

==================  ===============  ====  ===========  ===========  =================================
Port                Figure           Bits  Routed (ps)  Liberty (ps)  Largest difference (ps)
==================  ===============  ====  ===========  ===========  =================================
``m_axis_tdata``    clock to output  256   922.04       921.37       -1.41 (bit 113)
``m_axis_tkeep``    clock to output  32    839.58       839.20       -0.89 (bit 0)
``m_axis_tlast``    clock to output  1     900.06       896.41       -3.65
``m_axis_tvalid``   clock to output  1     963.61       963.36       -0.25
``s_axis_tready``   clock to output  1     874.88       870.55       -4.33
``m_axis_tready``   setup            1     -289.10      -289.10      0.00
``s_axis_tdata``    setup            512   -244.14      -244.14      +0.01 (bit 363)
``s_axis_tkeep``    setup            64    -292.72      -292.72      0.00
``s_axis_tlast``    setup            1     -379.94      -379.94      0.00
``s_axis_tvalid``   setup            1     -251.05      -251.05      0.00
==================  ===============  ====  ===========  ===========  =================================

Setup agrees exactly. Clock to output is 0.2 to 4.3 ps early in the view, most likely because the model's table leaves out the wire resistance from the last buffer to the port under the 5 fF load. The check failed as it should on a copy of the view without ``m_axis_tlast`` and ``s_axis_tdata[7]`` (2 missing), and with its limit set to 2 ps (``m_axis_tlast`` and ``s_axis_tready`` over).

Notes
-----

- The kit's memories have no layout, so the GDS check lets only ``fake*`` cells be empty. It failed on a top GDS whose ``join_partition`` cell was emptied.
- The top's database has no supply terminals. The netlist session adds ``VDD``, ``VDD_JN`` and ``VSS`` pins on the M9 straps for the LEF and the netlist with supplies, without writing the database back. The top's Liberty has no supply pins.
- The top's Liberty views give ``min_clock_tree_path`` above ``max_clock_tree_path`` at TT and FF (462 against 346 ps at TT), since OpenSTA leaves the partitions' own trees out of those arcs. OpenSTA uses them only with ideal clocks, and the read-back with ideal clocks went wrong, so the manifest says the views are timed with propagated clocks.
- ``write_timing_model`` keeps the constraints' ``BUFx2`` driver in the setup arcs of the data inputs, so a user who adds a driver counts it twice, which is pessimistic.
- Not run: ``make handoff`` with ``-j``, and on the databases of the new tree, which are not yet closed.
