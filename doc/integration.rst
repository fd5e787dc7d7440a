Integration notes
=================

``join_engine`` is one hash-join engine of the analytics accelerator, built in ASAP7 at 1.0 GHz, and the accelerator places it twice. It is a hard block. Eight instances of the hardened ``join_partition`` sit on the switched rail ``VDD_JN``, and the spine between them stays on ``VDD``. What the block does at its ports is specified in ``interface.rst``, and how it is built in ``specification.rst``.

Which build to take
-------------------

Two builds of the block exist, and the figures below always say which one they come from.

The signed-off hand-off is the partition run p20 with the top run e12 around it. Both levels passed the sign-off command with SIGNOFF PASS, and our own checks passed on them, except for the clock insertion delay. That is 745.3 ps against the specification's 600 ps, and it stands in ``signoff/pending``. These databases were built with the flow of commit 3a67fce and the commits that ``README.md`` names.

The flow of the present checkout builds a new clock tree at both levels. ``make signoff`` took its partition (p24 r3) to SIGNOFF PASS, and its top (e16, built on the same views) gives 575.5 ps of insertion and 93.4 ps of skew after its closure round, but one of its register clock pins missed the clock slew limit at TT (62.33 ps against 60 ps). So the design is not signed off with the new tree, and a build from this checkout gives the new tree, not the signed-off databases.

``make handoff`` writes every view of both levels from the final databases into ``build/handoff/``, with a manifest that gives each file's size and SHA-256, the commit and the sign-off verdict of the database it was written from. It never rebuilds a database.

=========================  ==============================================  ==================================================
View                       ``join_partition``                              ``join_engine``
=========================  ==============================================  ==================================================
GDS                        final GDS                                       final GDS, with the partition's merged in
Netlist                    with and without supply pins                    with and without supply pins, partitions as instances
SPEF                       the flow's extraction, one file a corner        the flow's extraction, one file a corner
LEF                        abstract                                        abstract, with supply pins on the M9 straps
Liberty                    SS, TT and FF                                   SS, TT and FF
SDC                        func and shift                                  func, off and shift
UPF                        ``join_partition.upf``                          ``join_engine.upf``
=========================  ==============================================  ==================================================

The memory macros have no layout in the kit, so both GDS files hold empty cells for them (see Memory models). ASAP7 has one RC corner, so the three SPEF files of a level hold the same extraction. Each Liberty view is written in an OpenROAD session of its own, from constraints that leave the clock pins undriven. Its setup and clock-to-output arcs include the clock insertion, so the views must be timed with propagated clocks. The top's slow view, read back against the routed top at the stream ports, agreed within 4.33 ps (``runs/handoff.rst``). The hand-off SDC files are written by ``write_sdc`` from the routed database at SS, one for each mode, with the port budgets already resolved. The source constraints in ``flow/sdc/`` instead take the mode from ``SIGNOFF_MODE`` and source the procedure ``at_mean_arrival`` from the sign-off command's installation (``/opt/signoff/sdc.tcl``).

Outline and pins
----------------

Top
^^^

The die is 644.856 x 339.46 um, about 1.9 to 1. The partitions stand in two rows of four, with 12 um channels round them and the 46 um spine between the rows. The column pitch is 158.208 um, rounded down to whole M5 tracks, so the inner channels come to 11.976 um and the outer ones to 12.000 um. The south row is placed upright and the north row is mirrored about the x axis, so every partition's pin edge faces the spine. Station k lies in the spine between partitions k and k + 4.

==================  =======  ===========  =============  ===================  ===================
Instance            Station  Row          Orientation    x (um)               y (um)
==================  =======  ===========  =============  ===================  ===================
``u_partition_0``   0        south        R0             12.000 to 158.232    12.000 to 146.730
``u_partition_1``   1        south        R0             170.208 to 316.440   12.000 to 146.730
``u_partition_2``   2        south        R0             328.416 to 474.648   12.000 to 146.730
``u_partition_3``   3        south        R0             486.624 to 632.856   12.000 to 146.730
``u_partition_4``   0        north        MX             12.000 to 158.232    192.730 to 327.460
``u_partition_5``   1        north        MX             170.208 to 316.440   192.730 to 327.460
``u_partition_6``   2        north        MX             328.416 to 474.648   192.730 to 327.460
``u_partition_7``   3        north        MX             486.624 to 632.856   192.730 to 327.460
==================  =======  ===========  =============  ===================  ===================

The positions follow from ``flow/engine/place_partitions.tcl`` on the frozen outline. Every signal pin of the top is on the west edge, on M4 and M6 and at least two tracks apart. The north, south and east edges carry no pins. ``flow/engine/place_pins.tcl`` places the groups in these bands of the west edge:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - y on the west edge
     - Placed there because
   * - ``clk``, ``scan_clk``
     - 2
     - 1 to 11 um
     - the test clock muxes sit at the southwest corner
   * - ``rst_n``, ``pwr_req``, ``pwr_good``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 37
     - 94.73 to 132.73 um
     - south of the stream band
   * - ``s_axis_*``, ``m_axis_*``
     - 870
     - 134.73 to 204.73 um
     - the band covers the spine and 12 um either side
   * - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - 206.73 to 244.73 um
     - north of the stream band

The stream band is wider than the spine because the spine's own 46 um edge gives only 838 slots at two-track spacing. The ``clk`` pin sits at (0, 10.8) um.

Partition
^^^^^^^^^

The partition die is 146.232 x 134.73 um, with a core of 144.072 x 132.57 um set in by 1.08 um on every side. The four store macros (``fakeram_256x128``) stand upright along the south edge, and the two directory macros (``fakeregfile_128x64``) sit between the store pairs. Utilisation is 52.0% at placement and 56.5% routed (p20).

Every one of the 731 signal pins is on the north edge, on M5. The ``clk`` pin is placed by the pin script at the middle of that edge (x = 73.116 um), so in the top the four stations' clock pins lie at x = 85.1, 243.3, 401.5 and 559.7 um. The partition's supply pins are its M6 straps, ``VDD`` and ``VSS``.

=====================  =====  =====  ==========================================================
Pin                    Dir    Width  Use
=====================  =====  =====  ==========================================================
``clk``                in     1      gated clock from the station's partition clock gate
``rst_n``              in     1      partition reset, synchronous, from a station flop
``tuple_valid``        in     4      one bit a lane
``tuple_marker``       in     1      batch marker
``tuple_data``         in     512    the four lanes of the beat
``tuple_hash``         in     68     17 hash bits a lane
``tuple_credit``       out    1      ingress queue entry freed
``result_valid``       out    1      result record valid
``result_marker``      out    1      batch marker behind the partition's last result
``result_data``        out    128    result record, bits 98:96 left at zero for the station
``result_credit``      in     1      station result buffer entry freed
``ctrl_clear``         in     1      start a clear
``ctrl_bist_start``    in     1      start the memory BIST
``status_*``           out    5      idle, BIST done, BIST fail, overflow, clear done
``scan_en``            in     1      shift enable, also the clock gates' test enable
``scan_in``            in     2      chain inputs
``scan_out``           out    2      chain outputs
=====================  =====  =====  ==========================================================

Layers
^^^^^^

==================  =====================  ==================  ==================  ======================================
Level               Signal routing         Clock nets          Signal pins         Supply
==================  =====================  ==================  ==================  ======================================
``join_partition``  M2 to M5               M4 and M5           M5, north edge      M1 and M2 rails, M5 straps, M6 straps as pins
``join_engine``     M2 to M7               M6 and M7           M4 and M6, west     M5 to M7 in the spine, M7 over the partitions, M8 and M9 over the whole die
==================  =====================  ==================  ==================  ======================================

In the new tree the top's trunk and H-tree run on M6 going east and M7 going north (``flow/engine/route_layers.tcl``). M8 and M9 belong to the supply grid alone.

Bumps and supplies
------------------

The block has three supply nets. ``VDD`` feeds the spine, ``VDD_JN`` feeds the eight partitions, and ``VSS`` is one net joined in metal across the die. Both rails are 0.70 V in the power states of the UPF, so no level shifter is needed.

The block holds no bump or pad cell. Its grid was designed for, and its IR drop computed with, bumps at 50 um pitch with 16 um pads landing on the M9 straps below them (``flow/engine/bump_sources.tcl``, which prints the source points in ``signoff/join_engine.toml``). The chip's bump map must put bumps at these places over the block, or the IR drop must be computed again for the map that it uses.

===========  =================================  ======================  =====
Row y (um)   Over                               Nets                    Bumps
===========  =================================  ======================  =====
319.73       north partitions                   ``VDD_JN``, ``VSS``     13
269.73       north partitions                   ``VDD_JN``, ``VSS``     13
219.73       north partitions                   ``VDD_JN``, ``VSS``     13
169.73       spine centre line                  ``VDD``, ``VSS``        13
119.73       south partitions                   ``VDD_JN``, ``VSS``     13
69.73        south partitions                   ``VDD_JN``, ``VSS``     13
19.73        south partitions                   ``VDD_JN``, ``VSS``     13
===========  =================================  ======================  =====

The columns are at x = 22.428 + 50k um for k = 0 to 12. ``VSS`` takes every other bump in a checkerboard, on the places where the row and column numbers, counted from the middle bump of the spine row at (322.428, 169.73), add up to an odd number. That gives 7 ``VDD`` bumps, 38 ``VDD_JN`` bumps and 46 ``VSS`` bumps, 91 in all. For example, the bump at (22.428, 169.73) is ``VDD`` and the one at (72.428, 169.73) is ``VSS``.

M8 and M9 carry all three nets in 2 um straps, 9 um apart for each net, so every pad lands on a strap of its own net. Over each partition, 0.608 um M7 straps join the partition's M6 strap pins to ``VDD_JN`` and ``VSS``. The spine adds M5 straps every 5.4 um and M6 and M7 straps every 10.8 um.

The limit is a static drop of 3% at 1.25 times the power of the sustained probe workload, which is 2.4% at the workload's power. It is split into 0.8% inside a partition and 1.6% at the top, since the two drops add. All figures are at the workload's activity, with the memories' power taken as the estimates below.

=====================================  ===========  ======================================  ====================================
Figure                                 Limit        Measured                                Record
=====================================  ===========  ======================================  ====================================
Top drop on ``VDD``                    1.6%         1.23%                                   e12 with p20 sign-off
Top drop on ``VDD_JN``                 1.6%         1.58%                                   e12 with p20 sign-off
Top drop on ``VSS``                    1.6%         1.24%                                   e12 with p20 sign-off
Partition's own drop                   0.8%         0.70% (4.87 mV)                         p20 sign-off
``VDD_JN`` at a partition, summed      2.4%         1.82% to 2.27%                          ``make check-ir-sum``, e12 with p20
Power on the workload, top             none         293.4 mW                                ``runs/signoff.csv``, e12 with p20
Power on the workload, partition       none         32.7 mW                                 ``runs/signoff.csv``, p20
=====================================  ===========  ======================================  ====================================

The current drawn from each rail separately has not yet been measured. The IR drop of the new tree's build (e15) has not been read either.

Power intent
------------

The UPF of the top (``flow/upf/join_engine.upf``) has two domains. ``PD_SPINE`` is the top's own scope on ``VDD``, and ``PD_JOIN`` holds the eight partition instances on ``VDD_JN``. The block has no power switch of its own. The board regulator switches ``VDD_JN`` when the engine asks for it on ``pwr_req`` and reports the rail on ``pwr_good``. The partition's own UPF has a single domain on its ``VDD`` pin, which the top joins to ``VDD_JN``.

The isolation clamps are ``AND2x2_ASAP7_75t_R`` gates instantiated in the stations' RTL (``isolation_and``), so they sit in the spine on ``VDD``. Each clamps to 0 while its enable is low. There are 135 on each partition, one on every output that the spine reads, 1,080 in all. Every partition output is active high, so no OR clamp is used. The three bits 98:96 of ``result_data`` have no clamp because the partition leaves them at zero and nothing in the spine reads them. The clamp enable of each station is the sequencer's clamp flop inverted, ORed with ``scan_mode``, so scan never closes a clamp.

The partition clock gates and the partition reset flops are in the stations on ``VDD`` as well, so a powered-down partition sees a stopped clock and a held reset when it comes back. There is no retention. The directory and store contents are lost at power-off, and every power-up clears the directories before the clamps open.

==============  ============  ============  ==============  ========================================
Mode            ``VDD``       ``VDD_JN``    Clamps          Clocks
==============  ============  ============  ==============  ========================================
functional      on            on            open            ``clk`` and ``pclk``
engine off      on            off           closed          ``clk`` and ``pclk`` in the spine, partitions stopped
scan shift      on            on            forced open     ``scan_clk`` through the test muxes
==============  ============  ============  ==============  ========================================

The acceptance case was simulated on the routed netlists of e12 with p20 (``make power-off-sim``). The engine was powered off while idle with every partition output forced unknown and powered up again. No top output and none of the 13,083 spine flops went unknown, and three batches after power-up matched the reference model. In that run the regulator model raised ``pwr_good`` 200 ns after ``pwr_req`` and dropped the rail 100 ns after ``pwr_req`` fell.

Power sequence
--------------

``pwr_req`` and ``pwr_good`` form a four-phase handshake. The regulator must raise ``pwr_good`` only once ``VDD_JN`` is within its range, keep the rail up while ``pwr_req`` is high, and lower ``pwr_good`` after ``pwr_req`` falls. The engine raises ``pwr_req`` only after it has seen ``pwr_good`` low, and it sets no limit on how long the regulator takes to answer. ``pwr_good`` is taken through a two-flop synchroniser on ``clk``, and the engine counts in ``clk`` cycles, so ``clk`` must run through every sequence. The times below are at 1.0 GHz and include the synchronisers.

.. list-table::
   :header-rows: 1

   * - At the pins
     - In the engine
     - Time
   * - ``pwr_req`` low, ``pwr_good`` low
     - off, clamps closed
     - at least 64 cycles (64 ns) before ``pwr_req`` rises again
   * - ``pwr_req`` rises
     - waits for ``pwr_good``
     - no limit set by the engine
   * - ``pwr_good`` rises
     - waits for the rail to settle
     - 32 cycles (32 ns)
   * - no change
     - partition clocks on, partition reset held
     - 8 cycles (8 ns)
   * - no change
     - partition reset released, directories cleared
     - 160 cycles (160 ns)
   * - ``s_axis_tready`` may rise
     - clamps open, ``STATUS.ON`` set
     - about 200 cycles (200 ns) after ``pwr_good`` rose
   * - ``ENGINE_ON`` written 0
     - input closed, engine drained
     - until every record has left, which needs ``m_axis_tready``
   * - no change
     - clamps closed, partition clocks stopped
     - 1 cycle
   * - ``pwr_req`` falls
     - partition reset asserted
     - the regulator may remove the rail from here on

A fall of ``pwr_good`` while ``pwr_req`` is high and the rail has been seen up is a fault. The clamps close and the partition clocks stop within three ``clk`` cycles of the fall, with no drain, and ``STATUS.FAULT`` holds the engine off until ``ENGINE_ON`` is written 0 and then 1. A regulator that loses the rail faster than that lets partition outputs reach the spine unclamped for those cycles, and that case has not been simulated. ``pwr_good`` must also be free of glitches, because any low level that the synchroniser catches while the engine is on counts as a fault.

In scan mode ``pwr_req`` is forced high, and ``VDD_JN`` must already be up when ``scan_mode`` rises.

Clocks
------

=============  =========  ===========================================  ====================================================
Clock          Frequency  Pin                                          Path into the block
=============  =========  ===========================================  ====================================================
``clk``        1.0 GHz    west edge, southwest corner, (0, 10.8) um    test mux ``u_clk_mux``, then the trunk
``pclk``       100 MHz    west edge, in the APB band                   buffered down the west edge to ``u_pclk_mux`` at the corner
``scan_clk``   100 MHz    west edge, southwest corner                  a BUFx12f port buffer, then both test muxes
=============  =========  ===========================================  ====================================================

The three clocks are asynchronous to each other. Paths between ``clk`` and ``pclk`` pass two-flop synchronisers, a toggle handshake or held data, and the SDC bounds only their wires at 1 ns. ``scan_clk`` is logically exclusive with the other two through the muxes. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, with 5% derates on cells and wires and 10% on the memories.

In the new tree, the trunk runs from the corner up the west channel and east along the spine's centre line to the middle of the four stations, in BUFx12f stages on M6 and M7, and a balanced H-tree reaches the station taps from there. Each tap drives the station's two partition clock gates (``ICGx4_ASAP7_75t_SL``) and the spine's own leaf trees, and the west end hangs on station 0's tap. The spine's leaf groups are delayed to 10 ps short of the partitions' mean register arrival. The tree of the signed-off hand-off reached the partition clock pins through nine BUFx12f stages on about 1,000 um of routed wire, mostly M4, and each partition's own tree was eight cells deep. In both trees the last stage of the ``clk`` reset synchroniser is clocked 60 ps early on purpose, so it is the earliest sink and sets the skew.

The chip's tree must balance its own flops against the block's insertion delay, that is the arrival of ``clk`` at the block's registers after the ``clk`` pin. Figures are from ``make check-clock`` at SS over all 57,466 ``clk`` sinks of both levels. The latency of a sink is taken midway between its early and late arrival, and the insertion is the largest late arrival.

====================================  ================================  ====================================  ====================================
Figure                                Signed-off hand-off (e12, p20)    New tree as routed (e15, p24)         New tree, closure round (e16, p24 r3)
====================================  ================================  ====================================  ====================================
Partition clock pins                  432.9 to 444.4 ps                 346.0 to 366.5 ps                     not read
Partition tree, after its pin         170 to 250 ps                     137.8 to 187.6 ps                     193.7 ps mean at SS, 45.2 ps of skew
Sink latency, spine                   607.4 to 696.8 ps                 430.4 to 520.2 ps                     443.4 to 529.8 ps
Sink latency, partition registers     609.5 to 690.0 ps                 456.6 to 521.1 ps                     473.7 to 536.8 ps
Insertion delay (limit 600 ps)        745.3 ps                          558.7 ps                              575.5 ps
Skew (limit 100 ps)                   89.4 ps                           90.7 ps                               93.4 ps
Record                                ``runs/join_engine_top.rst``      ``runs/clock_tree.rst``               ``runs/make_signoff.rst``
====================================  ================================  ====================================  ====================================

The hand-off's insertion misses the specification's limit. The new tree meets it after the closure rounds of both levels, but that build has not yet passed sign-off at the top. The mean arrival at the port registers, from which the port budgets count, is computed by the SDC at run time and is not in the run records. The insertion delay of ``pclk`` and of ``scan_clk`` has not yet been measured. In shift, ``scan_clk`` reaches the 161 ``pclk`` flops about 300 ps before the spine's ``clk`` flops, an estimate from the design review (row C6).

The clock slew at TT is 41.1 ps at the top (e12 with p20) and 55.9 ps in the partition (p20), against a limit of 60 ps.

Resets
------

===========  ===========================  ==========================================================
Reset        Minimum length               Effect alone
===========  ===========================  ==========================================================
``rst_n``    4 ``clk`` cycles (4 ns)      everything on ``clk`` resets, the engine is off with clamps closed and ``pwr_req`` low, the register file keeps ``CTRL``
``presetn``  2 ``pclk`` cycles (20 ns)    the register file resets, so ``ENGINE_ON`` is 0 and the engine powers down
===========  ===========================  ==========================================================

Both are asserted low, asynchronously, and end synchronously to their own clock through a reset synchroniser. The datapath flops reset synchronously, because no ASAP7 scan flop has an asynchronous reset, so the clock of each domain must run while its reset is held. The SDC bounds the wire from each reset pin to its synchroniser at 1 ns and has no hold check on it. After ``rst_n`` ends, ``s_axis_tready`` stays low at least until a power-up completes. Because ``rst_n`` clears the record of a cut batch, a stream source that is not reset with the engine must restart at a batch boundary. The partitions' own reset is driven by the sequencer and has no pin.

Port budgets
------------

Each budget is the part of the cycle that the chip may use outside the block. It counts from the mean clock arrival at the block's registers, not from the clock pin, so the chip's flops on these ports should be clocked at that mean arrival. Every stream and APB port is registered at the boundary. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF in the constraints, and every net is held to 320 ps of slew.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Note
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``
     - ``clk``
     - 450 ps, 0 ps
     -
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 450 ps, 0 ps
     -
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``
     - ``clk``
     -
     - 500 ps, 0 ps
     -
   * - ``m_axis_tready``
     - ``clk``
     - 500 ps, 0 ps
     -
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - 4 ns, 0 ns
     -
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 4 ns, 0 ns
     -
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2 ns, 0 ns
     - 2 ns, 0 ns
     - in shift. Outside shift only their wires are bounded, at 1 ns
   * - ``scan_en``
     - ``scan_clk``
     - 2 ns, 0 ns
     -
     - in the flow's own mode. It changes only between shift and capture
   * - ``rst_n``, ``presetn``, ``pwr_good``
     - none
     -
     -
     - asynchronous, wire bounded at 1 ns, no hold check
   * - ``pwr_req``
     - none
     -
     -
     - asynchronous, wire bounded at 1 ns, no hold check

``scan_mode`` is static through a test. At the hand-off, the top meets setup by 7.0 ps at SS (``m_axis_tready`` to the ``m_axis_tkeep`` registers) and hold by 4.4 ps (shift at FF), in every mode and corner, and flat timing of both levels passes (e12 with p20). Before its closure round, e15 reads +12.7 ps of setup and misses hold at FF by 1.8 ps on input stream registers (``runs/worst_paths.rst``). The top's port skew check passed in the sign-off of e12 with p20, and its figure is not in the run records. The partition's port skew is 31.2 ps at SS against 50 ps (p20).

For a reuse of ``join_partition`` on its own, its inputs have a budget of 300 ps with a minimum of 5 ps, and its outputs 350 ps with a minimum of 0 ps, against its ``clk``. In shift these become 3.0 ns and 3.5 ns of the 10 ns period. Their derivation is in ``specification.rst`` (Port budgets).

Scan
----

The block has full scan with 16 chains. Chain 2p + c starts at ``scan_in[2p+c]``, passes chain c of ``u_partition_p`` and that partition's station clamp, then a segment of spine flops, and leaves on ``scan_out[2p+c]``. Every chain ends on a spine flop that reset sets, so ``scan_out`` is never unknown in functional mode.

======================  ====================================================================
Segment                 Length
======================  ====================================================================
Partition chains        2,780 and 2,781 flops
Spine segment           13,063 flops over the 16 chains, about 816 each, ``pclk`` flops first
Whole top chain         about 3,597 flops on average
======================  ====================================================================

The spine and whole-chain figures come from the shift record of e12 with p20 (``runs/join_engine_top.rst``). It compared 231,228 bits, which is four patterns of L + 16 bits on each chain, so the 16 chains hold 57,551 flops, 44,488 in the partitions and 13,063 in the spine. The exact length of each chain is in ``scan_chains.txt``, which the flow writes beside each final netlist, and it is not copied into the run records. The synchroniser flops are left out of the chains. Every scan flop is an SDFH cell, which has only an inverted output, so every stage inverts the shifted bit.

``scan_mode`` selects ``scan_clk`` at both test clock muxes and forces the clamps open and ``pwr_req`` high. ``scan_en`` selects the shift path of every scan flop and is also the test enable of every clock gate, so every gated clock runs during shift. It is a buffered net and never registered.

.. list-table::
   :header-rows: 1

   * - Test clock mux
     - Cells
     - Output
   * - ``u_clk_mux``
     - ``AO22x2_ASAP7_75t_SL``, with an ``INVx2`` on the select
     - ``clk``, or ``scan_clk`` while ``scan_mode`` is high
   * - ``u_pclk_mux``
     - ``AO22x2_ASAP7_75t_SL``, with an ``INVx2`` on the select
     - ``pclk``, or ``scan_clk`` while ``scan_mode`` is high

The RTL wrapper uses the RVT ``AO22x2``, and the clock tree script swaps it for its SLVT twin. The muxes are plain AO22 gates and not glitch-free, so ``scan_mode`` should change only while the clocks are stopped. The constraints assume that the clocks which a mux leaves unselected are held low by the board or the tester. In the shift simulation ``scan_mode``, ``scan_en``, ``pwr_good``, ``rst_n`` and ``presetn`` are held high and ``clk`` and ``pclk`` low.

The sign-off modes are functional, engine off and shift. Capture, with ``scan_mode`` high and ``scan_en`` low, is timed only in the flow's own constraint mode, in which both scan pins are free, and it has no sign-off mode of its own. No ATPG patterns have been generated, so the fault coverage is not yet measured. The shift simulation through every chain passed on the routed netlists of e12 with p20, on the 16 top chains and on the 2 partition chains (22,372 bits).

Memory BIST
-----------

Each partition has a memory BIST that runs a March C- over its six macros in parallel, on one address counter, with all-zero and all-one words. The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0, over 256 addresses, and the directory macros take part below address 128. Each read word is compared beside its macro, where a fail flag is set on a mismatch. After the test the partition clears its table.

The BIST is started over APB and runs in all eight partitions at once. Software writes 0x2 to ``COMMAND`` while ``STATUS.ON`` is set. The engine then closes its input, drains, runs the test and opens the input again, so a BIST falls between two accepted beats. A BIST takes under 5 us. A command written while the engine is not on is dropped without trace, and one written while ``COMMAND_PENDING`` is set completes with ``apb_pslverr`` high and is dropped.

=======  ====================  ========  ================================================
Offset   Register              Bits      Use for the BIST
=======  ====================  ========  ================================================
0x004    ``COMMAND``           1         ``BIST``, write 1 to start (writing 1 to bits 0 and 1 starts a clear)
0x008    ``STATUS``            1         ``BUSY``, set while the BIST runs
0x008    ``STATUS``            4         ``BIST_DONE``, a BIST has finished since the last one started
0x008    ``STATUS``            5         ``BIST_FAIL``, the last BIST found a fault in some partition
0x008    ``STATUS``            6         ``COMMAND_PENDING``, the write has not yet reached the engine
0x008    ``STATUS``            23:16     ``BIST_FAIL_PART``, one bit a partition
=======  ====================  ========  ================================================

All ``STATUS`` bits but bit 6 are a copy from ``clk`` that is refreshed at least every 100 ns, so software should poll until ``BIST_DONE`` is set and ``BUSY`` is clear before it reads the result.

Memory models
-------------

The memories are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64``. They come with an abstract and a Liberty view at the typical corner only, and with no layout. Both corners read the typical view with a 10% derate on the macros' cell delays, and the macros' power is taken as 2.0 mW for each store macro and 1.5 mW for each directory macro. Simulation uses our own behavioural models in ``rtl/macro_models``, because the kit's regfile model has the wrong ports and its RAM model ORs writes.

Every figure that rests on these models is therefore an estimate. That covers every path that starts or ends at a macro pin, among them the chain step, whose budget rests on the store's 218 ps clock-to-output and 50 ps setup. It also covers the clock arrival at the 48 memory clock pins, the workload power and the IR drop of both levels, and the BIST, which has been run only against the behavioural models. DRC and LVS of the merged GDS see empty macro cells. A real macro will need both levels timed again, and its footprint, pins and power checked against the floorplan.

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Standing
     - Record
   * - Clock insertion of the signed-off hand-off
     - 745.3 ps against 600 ps, listed in ``signoff/pending``
     - ``runs/join_engine_top.rst``
   * - Closure of the partition with the new tree
     - SIGNOFF PASS from ``make signoff`` at commit 1b40da1 (p24 r3)
     - ``runs/make_signoff.rst``
   * - Closure of the top with the new tree
     - e16 passes sign-off but for one register clock pin at 62.33 ps of slew at TT against 60 ps
     - ``runs/make_signoff.rst``
   * - A full ``make signoff`` from a clean checkout
     - the run at 1b40da1 passed the partition and was stopped in the top's global route; about 6 h 40 min expected
     - ``runs/make_signoff.rst``
   * - Real memory macros
     - the kit's fake models only (see Memory models)
     -

These figures are not yet measured, and the chip team should not assume a value for them:

- the current drawn from ``VDD`` and from ``VDD_JN`` separately,
- the IR drop of the new tree's build,
- the mean ``clk`` arrival at the port registers, from which the port budgets count,
- the top's port skew figure,
- the insertion delay of ``pclk`` and of ``scan_clk``,
- the length of each scan chain in the final netlist,
- the scan fault coverage,
- the behaviour when the rail is lost less than three ``clk`` cycles after ``pwr_good`` falls.
