Integration notes
=================

``join_engine`` is one hash-join engine of the analytics accelerator, built in ASAP7 at 1.0 GHz, and the accelerator places it twice. It is a hard block. Eight instances of the hardened ``join_partition`` sit on the switched rail ``VDD_JN``, and the spine between them stays on ``VDD``. What the block does at its ports is specified in ``interface.rst``, and how it is built in ``specification.rst``.

Which build to take
-------------------

The hand-off is the current build: the partition p24 r3 and the top e19 with p24 r3 in every instance. e19 carries the spine mends made after release 1.0 and was laid out by the flow at commit d841fe6 (``runs/spine_mend.rst``, ``runs/presetn_fault.rst``). Both levels had SIGNOFF PASS with the bench as it stood before 18af146, and the release bars of ``make release`` passed at both. The project's own checks passed on both levels. These runs were made in an existing build folder. At 18af146 the bench gained two checks (a power cycle before any beat after a reset), which pass on the RTL at both levels with mutants and coverage. With the new bench both levels have SIGNOFF PASS from one ``make signoff`` in a clean clone of 7463a20, with the same figures (``runs/make_signoff_7463a20.rst``); ``make release`` has not been run with it. Every figure below is from that build unless it names another.

Release 1.0 (the top e16 r1b, commit eede22c, ``runs/make_signoff.rst``) has the spine before the mend, and its figures stay in its records.

The hand-off before release 1.0, the partition p20 with the top e12, missed the clock insertion limit (745.3 ps against 600 ps). Neither it nor release 1.0 should be used.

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

The memory macros have no layout in the kit, so both GDS files hold empty cells for them (see Memory models). ASAP7 has one RC corner, so the three SPEF files of a level hold the same extraction. Each Liberty view is written in an OpenROAD session of its own, from constraints that leave the clock pins undriven. Its setup and clock-to-output arcs include the clock insertion, so the views must be timed with propagated clocks. The top's slow view, read back against the routed top at the stream ports, agreed within 1.30 ps (``runs/handoff.rst``). The hand-off SDC files are written by ``write_sdc`` from the routed database at SS, one for each mode, with the port budgets already resolved. The source constraints in ``flow/sdc/`` instead take the mode from ``SIGNOFF_MODE`` and source the procedure ``at_mean_arrival`` from the sign-off command's installation (``/opt/signoff/sdc.tcl``).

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

The partition die is 146.232 x 134.73 um, with a core of 144.072 x 132.57 um set in by 1.08 um on every side. The four store macros (``fakeram_256x128``) stand upright along the south edge, and the two directory macros (``fakeregfile_128x64``) sit between the store pairs. Utilisation is 52.0% at placement and 53.8% routed.

Every one of the 731 signal pins is on the north edge, on M5. The ``clk`` pin is placed by the pin script at the middle of that edge (x = 73.116 um), so in the top the four stations' clock pins lie at x = 85.1, 243.3, 401.5 and 559.7 um. The partition's supply pins are its M6 straps, ``VDD`` and ``VSS``.

=====================  =====  =====  ==========================================================
Pin                    Dir    Width  Use
=====================  =====  =====  ==========================================================
``clk``                in     1      gated clock from the station's partition clock gate
``rst_n``              in     1      partition reset, synchronous, from a station flop
``tuple_valid``        in     4      one bit a lane
``tuple_marker``       in     1      batch marker
``tuple_data``         in     512    the four lanes of the beat
``tuple_hash``         in     68     ``hash[19:3]`` of lane ``i`` in bits ``17i+16:17i``
``tuple_credit``       out    1      ingress queue entry freed
``result_valid``       out    1      result record or marker valid
``result_marker``      out    1      batch marker behind the partition's last result, a token of its own with data 0
``result_data``        out    128    result record, bits 98:96 left at zero for the station
``result_credit``      in     1      station result buffer entry freed
``ctrl_clear``         in     1      start a clear, a one-cycle pulse
``ctrl_bist_start``    in     1      start the memory BIST, a one-cycle pulse
``status_*``           out    5      idle, BIST done, BIST fail, overflow, clear done, all levels
``scan_en``            in     1      shift enable, also the clock gates' test enable
``scan_in``            in     2      chain inputs
``scan_out``           out    2      chain outputs
=====================  =====  =====  ==========================================================

The ingress queue has 16 entries, and a tuple or a marker takes one. The station holds 4 result credits, and a record or a marker takes one. Both counts start full after the partition reset, and no credit is returned for an entry from before the reset. ``status_clear_done`` and ``status_bist_done`` are low while their operation runs, and ``status_bist_done`` is 1 after reset. ``status_idle`` is 1 when nothing is in flight, and ``ctrl_clear`` and ``ctrl_bist_start`` are given only while it is 1.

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

=======================================  =====  =======================================  =======================================
Figure                                   Limit  Measured                                 Record
=======================================  =====  =======================================  =======================================
Top drop on ``VDD``                      1.6%   1.22% (8.53 mV)                          top sign-off, ``runs/presetn_fault.rst``
Top drop on ``VDD_JN``                   1.6%   1.54% (10.8 mV, at ``u_partition_6``)    top sign-off
Top drop on ``VSS``                      1.6%   1.13% (7.94 mV)                          top sign-off
Partition's own drop                     0.8%   0.68% (4.74 mV)                          partition sign-off
``VDD_JN`` at a partition, summed        2.4%   1.77% to 2.21%                           ``make check-ir-sum``
Power on the workload, top               none   285.0 mW                                 ``runs/signoff.csv``
Power on the workload, partition         none   31.8 mW                                  ``runs/signoff.csv``
Current from ``VDD`` on the workload     none   43 mA (30.4 mW), 54 mA at 1.25 times     top sign-off, ``ir/VDD.log``
Current from ``VDD_JN`` on the workload  none   364 mA (255 mW), 455 mA at 1.25 times    top sign-off, ``ir/VDD_JN.log``
=======================================  =====  =======================================  =======================================

The currents are the power that the sign-off's IR solver spread over each net, divided by 0.70 V. ``runs/ir_*.svg`` draw the drop over each net (``runs/handoff.rst``). Release 1.0 dropped 1.20%, 1.54% and 1.13% at the top at 284.8 mW.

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

The acceptance case was simulated on the final netlists of e19 and p24 r3 (``make power-off-sim``). The engine was powered off while idle with every partition output forced unknown and powered up again. No top output and none of the 13,089 spine flops went unknown over the 906 cycles watched, and three batches after power-up matched the reference model. In that run the regulator model raised ``pwr_good`` 200 ns after ``pwr_req`` and dropped the rail 100 ns after ``pwr_req`` fell.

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
     - 32 cycles (32 ns) from the third ``clk`` edge after the rise
   * - no change
     - partition clocks on, partition reset held
     - 8 cycles (8 ns)
   * - no change
     - partition reset released, directories cleared
     - 160 cycles (160 ns)
   * - ``s_axis_tready`` may rise
     - clamps open, ``STATUS.ON`` set
     - ``ON`` at the 203rd ``clk`` edge after ``pwr_good`` rose, ``s_axis_tready`` from the 204th
   * - ``ENGINE_ON`` written 0
     - input closed, engine drained
     - until every record has left, which needs ``m_axis_tready``
   * - no change
     - clamps closed, partition clocks stopped
     - 1 cycle
   * - ``pwr_req`` falls
     - partition reset asserted
     - the regulator may remove the rail from here on

A fall of ``pwr_good`` while ``pwr_req`` is high and the rail has been seen up is a fault. The clamps close and the partition clocks stop within three ``clk`` cycles of the fall, with no drain, and ``STATUS.FAULT`` holds the engine off until ``ENGINE_ON`` is written 0 and then 1. This holds for a fall during a power-down's drain as well, where ``ENGINE_ON`` already reads 0 and must be written 0 again. ``presetn`` also clears ``FAULT``. A regulator that loses the rail faster than that lets partition outputs reach the spine unclamped for those cycles, and that case has not been simulated. ``pwr_good`` must also be free of glitches, because any low level that the synchroniser catches while the engine is on counts as a fault.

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

The chip's tree must balance its own flops against the block's insertion delay, that is the arrival of ``clk`` at the block's registers after the ``clk`` pin. Figures are from ``make check-clock`` at SS over all 57,471 ``clk`` sinks of both levels. The latency of a sink is taken midway between its early and late arrival, and the insertion is the largest late arrival.

====================================  ====================================  ====================================
Figure                                e19 with p24 r3                       Release 1.0 (e16 r1b, p24 r3)
====================================  ====================================  ====================================
Sink latency, spine                   443.1 to 526.1 ps                     442.6 to 528.3 ps
Sink latency, memory clock pins       472.0 to 511.6 ps                     489.6 to 527.4 ps
Sink latency, partition registers     455.8 to 520.2 ps                     473.5 to 535.9 ps
Partition tree, after its pin         193.7 ps mean at SS, 45.2 ps of skew  same
Insertion delay (limit 600 ps)        563.5 ps                              574.5 ps
Skew (limit 100 ps)                   83.0 ps                               93.3 ps
Record                                ``runs/presetn_fault.rst``            ``runs/make_signoff.rst``
====================================  ====================================  ====================================

``make clock-report`` gives the same figures for the other clocks and corners, on the databases of e19 and p24 r3. The specification limits only ``clk``, so these are for the chip's own balancing and are not judged:

==============  =======  ======  ======  ==============  ==============  =========
Clock           Mode     Corner  Sinks   Latency (ps)    Insertion (ps)  Skew (ps)
==============  =======  ======  ======  ==============  ==============  =========
``clk``         func     SS      57,471  443.1 to 526.1  563.5           83.0
``clk``         func     FF      57,471  311.4 to 378.1  405.2           66.8
``pclk``        func     SS      170     600.3 to 612.2  653.4           11.9
``pclk``        func     FF      170     377.5 to 389.1  414.2           11.6
``scan_clk``    shift    SS      57,641  463.5 to 546.5  586.1           83.0
``scan_clk``    shift    FF      57,641  323.1 to 389.8  417.9           66.8
==============  =======  ======  ======  ==============  ==============  =========

``pclk`` enters in the APB band and is buffered down the west edge to its test mux at the southwest corner before it reaches its 170 flops, so its path is longer than that of ``clk``. In shift, ``scan_clk`` reaches every ``clk`` and ``pclk`` flop through the two test muxes, so it has 170 more sinks than ``clk``.

The port budgets count from the mean ``clk`` arrival at the spine's registers, which the sign-off run computes at run time as the constraints do: 494.1 ps at SS, 396.5 ps at TT and 345.1 ps at FF for ``clk``, and 606.0 ps at SS for ``pclk``. The stream port registers arrive within 19.4 ps of that mean at SS (the port skew check). So a chip flop that launches a stream input should be clocked about 494 ps after the ``clk`` pin at SS, or the chip must take the difference out of its budget.

The clock slew at TT is 34.9 ps at the top and 43.5 ps in the partition, against a limit of 60 ps.

Resets
------

===========  ===========================  ==========================================================
Reset        Minimum length               Effect alone
===========  ===========================  ==========================================================
``rst_n``    4 ``clk`` cycles (4 ns)      everything on ``clk`` resets, the engine is off with clamps closed and ``pwr_req`` low, the register file keeps ``CTRL``
``presetn``  2 ``pclk`` cycles (20 ns)    the register file resets, so ``ENGINE_ON`` is 0 and the engine powers down
===========  ===========================  ==========================================================

Both are asserted low, asynchronously, and end synchronously to their own clock through a reset synchroniser. The datapath flops reset synchronously, because no ASAP7 scan flop has an asynchronous reset, so the clock of each domain must run while its reset is held. Four handshake flops clear at once instead, so that nothing moves in reset: those of ``s_axis_tready`` and ``m_axis_tvalid`` through a reset synchroniser of their own on ``rst_n``, and those of ``apb_pready`` and ``apb_pslverr`` straight from ``presetn``. They are left out of the scan chains. The SDC bounds the wire from each reset pin to its synchroniser, and from ``presetn`` to the two APB flops, at 1 ns and has no hold check on it. After ``rst_n`` ends, ``s_axis_tready`` stays low at least until a power-up completes. Because ``rst_n`` clears the record of a cut batch, a stream source that is not reset with the engine must restart at a batch boundary. The partitions' own reset is driven by the sequencer and has no pin.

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

``scan_mode`` is static through a test. The top meets setup by 7.0 ps at SS (``m_axis_tready`` to the egress skid gate's enable) and hold by 5.3 ps at FF, in every mode and corner, and flat timing of both levels passes (setup +2.3 ps inside a partition, hold +5.3 ps). The top's port skew is 19.4 ps on the ``clk`` ports at its worst and 27.6 ps on ``scan_clk`` in shift at FF, and the partition's 25.4 ps, against 50 ps.

For a reuse of ``join_partition`` on its own, its inputs have a budget of 300 ps with a minimum of 5 ps, and its outputs 350 ps with a minimum of 0 ps, against its ``clk``. In shift these become 3.0 ns and 3.5 ns of the 10 ns period. Their derivation is in ``specification.rst`` (Port budgets).

Scan
----

The block has full scan with 16 chains. Chain 2p + c starts at ``scan_in[2p+c]``, passes chain c of ``u_partition_p`` and that partition's station clamp, then a segment of spine flops, and leaves on ``scan_out[2p+c]``. Every chain ends on a spine flop that reset sets, so ``scan_out`` is never unknown in functional mode.

======================  ====================================================================
Segment                 Length
======================  ====================================================================
Partition chains        2,780 (chain 0) and 2,781 flops (chain 1)
Spine segment           13,061 flops over the 16 chains, 816 or 817 each, ``pclk`` flops first
Whole top chain         3,596 to 3,598 flops (table below)
======================  ====================================================================

=================================  ======
Top chains                         Flops
=================================  ======
0, 2, 4, 6, 8, 10, 12, 14          3,596
3, 5, 9                            3,597
1, 7, 11, 13, 15                   3,598
=================================  ======

The lengths are from ``scan_chains.txt`` of e19, which is written beside each final netlist and gives every chain's flops in order. The 16 chains hold 57,549 flops, 44,488 in the partitions and 13,061 in the spine. Chains 3, 5 and 9 end inverted: they pass an odd number of SDFH stages between ``scan_in`` and ``scan_out``, and the others an even number. The synchroniser flops are left out of the chains. Every scan flop is an SDFH cell, which has only an inverted output, so every stage inverts the shifted bit.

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

The sign-off modes are functional, engine off and shift. Capture, with ``scan_mode`` high and ``scan_en`` low, is timed only in the flow's own constraint mode, in which both scan pins are free, and it has no sign-off mode of its own. No ATPG patterns have been generated, so the fault coverage is not yet measured. The shift simulation through every chain passed on the final netlists of e19 and p24 r3, on the 16 top chains (231,220 bits) and on the 2 partition chains (22,372 bits).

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

Every figure that rests on these models is therefore an estimate. That covers every path that starts or ends at a macro pin, among them the chain step, whose budget rests on the store's 218 ps clock-to-output and 50 ps setup. It also covers the clock arrival at the 48 memory clock pins, the workload power and the IR drop of both levels, and the BIST, which has been run only against the behavioural models. In simulation it reported every partition failing when a stuck read bit was planted in every directory model and then in every store model, and a clean result once the fault was gone. DRC and LVS of the merged GDS see empty macro cells. A real macro will need both levels timed again, and its footprint, pins and power checked against the floorplan.

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Standing
     - Record
   * - Sign-off of the mended build
     - SIGNOFF PASS at both levels, and ``make release`` passed at both levels, in an existing build folder, with the bench before 18af146; with the bench of 18af146 both levels have SIGNOFF PASS from one ``make signoff`` in a clean clone of 7463a20; ``make release`` has not been run with it
     - ``runs/presetn_fault.rst``
   * - Real memory macros
     - the kit's fake models only (see Memory models)
     -
   * - Margins
     - setup +2.1 ps at SS inside the partition (+7.0 ps at the top), hold +5.3 ps at FF at the top: a real macro or a new extraction needs both levels timed again
     - ``runs/presetn_fault.rst``

These figures are not measured, and the chip team should not assume a value for them:

- the scan fault coverage (no ATPG patterns have been generated),
- the behaviour when the rail is lost less than three ``clk`` cycles after ``pwr_good`` falls,
- the dynamic drop of either rail; only the static drop is computed.
