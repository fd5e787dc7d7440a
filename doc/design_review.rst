Design review
=============

The plan was checked against the requirements by working concrete cases through it, in normal traffic, at its limits, across errors and mode changes, and against its area, pin and timing budgets. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. The bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A build to bucket 6 writes the low half of directory word 3. A build to bucket 7 reads word 3 two cycles later, in the cycle the write lands, and gets X for the whole word. A bypass that compares buckets misses it, so bucket 7 holds X and later probes walk from an unknown address.
     - high
     - The bypass compares macro and word address, for builds and probes, and forwards the whole 64-bit word with the new half merged in from each of the two following cycles.
     - Bench run ``directed`` (case ``bypass``: both halves of one word 0, 1 and 2 tuples apart, a probe right behind a build of its bucket); the directory update proof in ``formal/`` with a cover for each bypass case.
   * - R2
     - With merge FIFOs of 8 to 10 entries and a loop of about 10 cycles, tuples for one partition in a loop follow Binomial(40, 1/8), so depth 8 stalls about 14% of beats (about 3.5 tuples a cycle). The FIFOs and their write selects also exceeded the spine's cell estimate.
     - high
     - The partitions' ingress queues are the crossbar's queues, written by up to four lanes a cycle and sized from the whole credit loop. The spine keeps no tuple storage beyond pipeline registers.
     - Bench run ``workload`` (``FIGURE tuples_per_cycle`` against 3.95); the queueing model in ``model/queue_model.py``; the cell counts of the first synthesis.
   * - R3
     - Station flops share a tap with the partition clock gates, about 180 ps earlier than the flops inside the partitions, so skew across all clk flops is 180 to 210 ps against 100 ps.
     - high
     - One latency target for every clk flop. The spine's leaf trees are built deeper by the partition's internal insertion delay.
     - ``make check-clock`` on the routed top (skew 89.4 ps on e12 with p20, 90.7 ps on e15 with p24); flat hold of the station-to-partition paths at FF (``make flat-timing``).
   * - R4
     - A short ``rst_n`` pulse while on drops ``pwr_req`` for a few nanoseconds. The sequencer raises it again, sees the old ``pwr_good`` still high and opens the clamps, while the regulator, which saw the request fall, removes the rail microseconds later.
     - high
     - Four-phase handshake: ``pwr_req`` rises only after ``pwr_good`` has been seen low, power-up counts only a rise of ``pwr_good`` after the request, and the engine stays off for a minimum time.
     - Bench run ``power`` with the lagging regulator model: ``rst_n`` pulsed while on and ``ENGINE_ON`` toggled quickly, each followed by a checked join.
   * - R5
     - The clamp-enable and ``pwr_req`` flops sit in the scan chains. Shifting ones closes the clamps and forces every partition ``scan_out`` low, and ``pwr_req`` toggles at the scan clock rate.
     - high
     - Clamp enable is the flop AND NOT ``scan_mode``, and ``pwr_req`` is the flop OR ``scan_mode``, both fixed by case analysis in the shift constraints. ``scan_en`` is a buffered net and never registered.
     - The scan shift simulation through every chain (passes on e12 with p20, 16 top and 2 partition chains); sign-off of the shift mode.
   * - R6
     - After a command the request toggle and its clk-side copy are both 1. ``rst_n`` alone clears the copy, the edge detector sees a new request and the command runs again as the host starts its next batch. ``presetn`` alone does the same from the other side.
     - high
     - Each reset is brought into the other domain and clears the handshake flops on both sides. A command in flight at either reset is dropped.
     - Bench run ``resets``: each reset alone in every cycle of the command handshake, an APB access right after it, and a checked join.
   * - R7
     - With four credits, the loop of launch, partition input register, queue write, dequeue, credit flop, clamp and counter is five cycles, so one partition takes at most 0.8 tuples a cycle.
     - high
     - The ingress queue covers the whole loop (see R2), and the specification derives its depth from the loop length of the RTL.
     - Bench run ``directed`` (case ``one_partition``: all four lanes aimed at one partition for 100 beats, at least 0.95 tuples a cycle).
   * - R8
     - After a loss of ``pwr_good`` the clamps hold ``tuple_credit`` and ``status_idle`` at 0, so a drain never ends, and a later power-up starts with the old batch's lane stages, marker flags and marker count, which lets stale builds into the cleared table and ends the next batch early.
     - medium
     - A loss goes straight to off without a drain. All link and batch state is held in reset with the partitions, ``s_axis_tready`` stays low, and ``FAULT`` stays set until ``ENGINE_ON`` is cleared.
     - Bench run ``fault``: ``pwr_good`` dropped in mid-batch, then a power-up and a checked join.
   * - R9
     - With in-order allocation into one macro and write priority, every short chain sits in the macro that builds are writing, so the walker gets 0.75 steps a cycle in mixed traffic and 0.5 in a burst to one partition.
     - medium
     - Pointer bits 1:0 pick the macro, so allocation rotates over all four. Each macro has a one-entry write register with a forward to the walker.
     - Bench run ``directed`` (case ``interleaved``); an assertion in the partition that no store word is read before its write lands.
   * - R10
     - The 870 stream pins need more than the 838 slots that the spine's 46 um west edge gives on M4 and M6, and the lane bus, result lanes and clock trunk need the same tracks there.
     - medium
     - The stream pins are spread over a 70 um band (the spine and 12 um either side), with the APB, regulator and scan pins outside it.
     - The top's pin placement script and a global route of the top with no overflow (e6 onwards, ``runs/join_engine_top.rst``).
   * - S1
     - ``presetn`` falls just before a clk edge after an earlier command left both toggles at 1. The asynchronously asserted synchroniser output is used as data by the handshake flops, so one captures 0 while its delayed copy still holds 1, and the edge detector reports a new command.
     - high
     - In each destination domain, two plain flops follow the asynchronous-assert synchroniser before it drives any synchronous reset, and command pulses are masked while that reset is asserted.
     - Bench run ``resets`` (reset asserted in each cycle of the handshake); the crossings check.
   * - S2
     - After a loss of ``pwr_good`` the station result buffers keep an old record or marker. After the restart that marker is paired with the next batch's, so ``m_axis_tlast`` comes early, and a buffer that was full overflows when the reset partition starts with fresh credits.
     - high
     - The station result buffers and the egress packing state are held in reset with the partitions. A beat already offered on ``m_axis`` stays until accepted.
     - Bench run ``fault``.
   * - S3
     - A clear written while a probe waits behind stalled results empties the directory and restarts allocation. New builds overwrite the entries that the old probe still has to walk, and tuples in the lanes meet the clear at different points in each partition.
     - high
     - Clear and BIST stop the input, drain the engine, run in every partition and then reopen the input, so each falls between two accepted beats.
     - Bench run ``commands`` (clear with results stalled and probes queued).
   * - S4
     - After a loss of power in mid-batch the source still holds the next beat, and the rest of the batch would run against an empty table as if it were a new batch, while the output's earlier records would share a ``tlast`` with the new ones.
     - medium
     - The engine remembers a cut batch. At the next power-up it closes the partial output with an empty ``tlast`` beat and discards input up to and including the next ``tlast``.
     - Bench runs ``fault`` and ``resets`` (``presetn`` in mid-batch).
   * - C1
     - The clock tree section prices the partition clock gate at 30 ps, while the test section names every gate an ``ICGx1_ASAP7_75t_R``. An x1 RVT gate driving the 67 um wire from the partition pin to the root would take far longer and give a slew above 120 ps.
     - high
     - Every ``clk`` gate is an SLVT ICG. The partition clock gates in the stations are ``ICGx4_ASAP7_75t_SL`` and the gate copies inside the partition ``ICGx5_ASAP7_75t_SL`` (``ICGx3_ASAP7_75t_SL`` up to run p23, whose copies broke the clock slew limit at TT by 2 ps), and the specification says so.
     - The clock tree stage's estimate at both levels (runs p21 and e13) and the routed clock slew of each sign-off run.
   * - C2
     - The root buffer drives about 205 um of wire to the four quadrant buffers on M4 and M5, more than one 150 um trunk stage (67 ps on M4), yet the estimate gave it 30 ps. At 60 ps the partition's segment would come to about 168 ps of its 170 ps.
     - medium
     - The partition's tree is judged at the clock tree stage against 170 ps and 40 ps. Run p21 put its registers 144 to 186 ps after the pin, with the root stage at about 40 ps, so the segment misses its budget by 16 ps while the whole insertion keeps about 50 ps of margin.
     - Run p21 (clock tree estimate).
   * - C3
     - The skew shares were means. With partition registers anywhere in a 60 ps window below their mean and spine leaves in a 40 ps window 20 ps above it, the span is 120 ps.
     - medium
     - The shares are windows: every partition register inside one 60 ps window, and every spine leaf inside the same window widened by 20 ps on each side. The spine's delays aim at the centre of the partitions' window.
     - ``make check-clock`` on the routed design, which measures the extremes over all 57,466 sinks.
   * - C4
     - The partition's port budgets set only maximum delays. A station flop launching into a partition register clocked up to 100 ps later fails hold at FF unless the path is padded.
     - medium
     - The partition's inputs carry a minimum delay of 5 ps and its outputs 0 ps, so hold is repaired inside the partition. Flat hold at the top covers the rest.
     - Partition sign-off at FF, and the own flat timing at FF with each partition's SPEF.
   * - C5
     - The west end branched off the trunk at its corner, about 80 ps from the pin, against about 430 ps at the partition registers. It needed 250 to 350 ps of delay cells, shared only 80 ps of path with station 0, and drifted from the partitions at FF, where delay cells speed up more than wire.
     - medium
     - The west end's branches hang on station 0's tap, with the station's own, so they share the trunk and the H-tree and need only the depth of their gated trees matched.
     - Run e13 (clock tree estimate by group) and the routed skew at SS and FF.
   * - C6
     - In shift, ``scan_clk`` reaches the 161 ``pclk`` flops through the small ``pclk`` tree about 300 ps before the ``clk`` spine flops, so a direct hop from a ``pclk`` flop to a ``clk`` flop fails hold.
     - medium
     - The flow runs with neither mode set and leaves ``scan_en`` free, so shift paths are timed and repaired for hold with the functional ones.
     - Sign-off in shift mode at FF and the scan shift simulation.
   * - C7
     - The store macros fill most of the partition's southern row of regions, so those region buffers carry few leaves and sit off their centres, and the tree is not balanced by its shape alone.
     - low
     - The regions are cut by leaf count, halving at the median, so every region buffer drives about 26 leaf cells, and each buffer stands at the centre of its own leaf cells. The spread is measured at the clock tree stage against 40 ps (42 ps in run p21).
     - Run p21.
   * - C8
     - Each gate copy captures its enable about 30 ps before its registers are clocked, and one enable reaches about seven copies over up to 100 um.
     - low
     - The enables are timed like any other path at both levels.
     - The worst ICG enable paths in each level's run record.
