Hash-join engine
================

The engine joins two relations in hardware. Build tuples go into a hash table, and probe tuples look their key up in it and produce one result record for each matching build. Tuples arrive four at a time on a 512-bit AXI4-Stream, and records leave two at a time on a 256-bit AXI4-Stream. The accelerator carries two engines, and each sits in its own switched supply domain. This document is the plan of one engine: its structure, its sizes and margins and how they were derived. What is seen at the ports, registers included, is specified in ``interface.rst``.

The engine is built in ASAP7 at 1.0 GHz and implemented in two levels. ``join_partition`` holds one slice of the hash table and is hardened once and placed eight times. ``join_engine`` is the top. It holds the spine logic, which stays on ``VDD``, and the eight partition instances ``u_partition_0`` to ``u_partition_7``, which share the switched rail ``VDD_JN``.

Data flow
---------

A tuple enters through the ingress skid buffer. Four CRC-32C units hash the four lanes in two pipeline stages. ``hash[2:0]`` selects one of the eight partitions, ``hash[11:3]`` the bucket inside it, and ``hash[15:12]`` and ``hash[19:16]`` two bits of the bucket's 16-bit tag. Dispatch keeps a credit counter for each partition's ingress queue and accepts a beat only when every partition that the beat addresses has room for all of its tuples. The lane bus then carries the four lanes and their destinations east along the spine, with one register stage in each of the four stations. A station decodes the lane valids for its two partitions and drives their inputs from its own flops.

Inside a partition, a tuple passes the ingress queue, a directory read, the directory update, and for a probe that passes its tag check, the probe queue and the chain walker. The walker compares keys one cycle after each store read and sends a record for each match into a four-entry result FIFO. Records go to the station's result buffer over a credit link, and from there into one of two result lanes that run west along the spine. Lane 0 collects the north row of partitions (4 to 7) and lane 1 the south row (0 to 3). The egress packs one record of each lane into an output beat.

A batch ends with ``s_axis_tlast``. Dispatch then sends a marker to every partition. Each partition passes the marker through its pipeline behind its last result, each station forwards a lane marker once its own partition's marker and the upstream one have both arrived, and the egress raises ``m_axis_tlast`` once both lanes have delivered their markers.

Partition
---------

Memories
^^^^^^^^

============  ======================  =====  ==========================================================
Memory        Macro                   Count  Organisation
============  ======================  =====  ==========================================================
Directory     ``fakeregfile_128x64``  2      512 buckets, two 32-bit entries a word, bucket bit 8 picks the macro
Store         ``fakeram_256x128``     4      1,024 entries, pointer bits 1:0 pick the macro
============  ======================  =====  ==========================================================

A directory entry holds the chain head (10 bits), the chain length (6 bits, saturating at 63) and the 16-bit tag. A store word holds the key, the payload, the next pointer and a ``last`` bit that is set on the first entry of a chain. The walk ends on ``last``, because the length saturates. The next pointer and ``last`` sit in bits 127:117, whose read pins lie closest to the address pins. Allocation is in order, so with the pointer's low bits selecting the macro, consecutive builds rotate over all four macros and a chain's entries rarely share a macro with the build being written.

The macros take 4 x 1,404.5 + 2 x 280.9 = 6,180 um2 in each partition. Every macro sits behind a wrapper. The kit's fakeregfile model has the wrong ports and its fakeram model ORs writes, so ``rtl/macro_models`` holds our own behavioural models. A directory read of a word that is written in the same cycle returns X for the whole word in our model, and the design never relies on such a read. For the BIST test, each model can hold bit 0 of its read word at 0 over a window of simulation time that plusargs give (``+directory_fault_from_ns``, ``+directory_fault_until_ns``, ``+store_fault_from_ns``, ``+store_fault_until_ns``). Without them the models have no fault.

Pipeline
^^^^^^^^

1. The ingress queue is written by up to four lanes and a marker in one cycle and read once a cycle.
2. The directory read takes one cycle and is registered in the macro.
3. The update stage computes a build's new entry (head = allocation pointer, length + 1, tag OR two bits), writes the store word and the directory entry, and checks a probe's tag. A probe passes only if both of its tag bits are set and the length is not zero. Tag misses end here.
4. The probe queue is built from flops, with ``PROBE_QUEUE_DEPTH`` entries of key, payload, flags, hash bits and chain head.
5. The chain walker makes one store read a cycle. The next read address is the next pointer of the word just read, or the head of the next queued probe once ``last`` is seen.
6. Key compare on the registered read word, and the result FIFO.

Two loops close in one cycle. In a chain step the store's clock-to-output of 218 ps, plus a 10% derate because the macro has only a typical view, and its 50 ps setup leave about 600 ps after uncertainty, OCV and skew. That budget covers the select on pointer bits 1:0, the 2:1 select on ``last``, the write-register forward and the wires to four address buses. The select on pointer bits 1:0 is split in two. Bit 0 picks the macro and its write register inside each pair's channel, and bit 1 picks the pair next to the walker. The key and payload are forwarded from the write register inside the channel, since they are off the loop, so each pair sends one 112-bit entry, the 11-bit next pointer and ``last`` of both the macro and the register, and one forward bit to the walker. Nothing else enters that path, so the key compare and the stop for a full result FIFO act one cycle later, and the walker then stalls with its address held in a register. The second loop is the directory update of back-to-back inserts to one bucket.

Directory bypass
^^^^^^^^^^^^^^^^

A directory write lands two cycles after the read that it depends on, so a following tuple can read a stale word. The bypass compares the word address (macro and word) of each read with the writes of the two following cycles, for builds and probes alike, and forwards the whole 64-bit word with the new half merged in. Two inserts to one bucket in consecutive cycles, a probe right behind a build of its bucket, and a read of the other half of a word being written are all covered. Comparing buckets instead of words would miss the third case, where the macro returns X for the whole word.

Store write registers
^^^^^^^^^^^^^^^^^^^^^

Each store macro has a one-entry write register. A build's store write goes to the macro at once when the walker is not reading it, and otherwise waits in the register for the next free cycle. When the walker's read address matches a waiting write, the read word is taken from the register. If a second write reaches a macro whose register is still full, that write takes the macro and the walker waits one cycle. So a partition takes one tuple and makes one chain step a cycle in mixed traffic, and a probe never reads a store word before it is written.

Order
^^^^^

Tuples act in arrival order, a probe sees every build that arrived before it, and a probe's records come in chain order, newest build first. A marker leaves the partition after every record of the tuples ahead of it.

Spine
-----

=============  ========================  ==========================================================================
Unit           Place                     Job
=============  ========================  ==========================================================================
Ingress        west end                  ``s_axis`` skid buffer
Hash           west end                  four CRC-32C units, two stages
Dispatch       west end                  a credit counter for each partition's ingress queue
Lane bus       along the spine           four tuple lanes with destinations, registered in each station
Station 0-3    at each partition column  lane register and decode, credit return, clamps, partition clock gates and reset flops, result buffers, one stage of each result lane
Result lanes   along the spine           lane 0 for the north row, lane 1 for the south row
Egress         west end                  packs the two lanes into ``m_axis`` beats and raises ``tlast``
Register file  west end, ``pclk``        control, status, commands and statistics
Sequencer      west end                  power, reset, clear and BIST sequences
=============  ========================  ==========================================================================

Each station holds a result buffer of four entries for each of its partitions, which covers the local credit loop, so a lane stays full under sustained probes. Each station merges its local partition into the lane with weights that give every partition an equal share of a full lane. The crossbar's queues are the partitions' ingress queues, so the spine holds no tuple storage beyond its pipeline registers.

Clocks and resets
-----------------

=============  =========  ==============================================================
Clock          Frequency  Use
=============  =========  ==============================================================
``clk``        1.0 GHz    engine, partitions included
``pclk``       100 MHz    APB register file
``scan_clk``   100 MHz    scan shift and capture, through the test clock muxes
=============  =========  ==============================================================

The three clocks are asynchronous. Crossings between ``pclk`` and ``clk`` use two-flop synchronisers for levels (``ENGINE_ON``), a toggle handshake for commands, and held data qualified by a synchronised toggle for status and statistics. ``pwr_good`` and both resets are asynchronous inputs, and ``pwr_req`` comes from a ``clk`` flop (ORed with ``scan_mode``, see Power domains).

All datapath flops use synchronous reset, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` and ``presetn`` each go through an asynchronous-assert synchroniser, which is left out of the scan chains. Each reset is also brought into the other clock domain, where two plain flops follow the synchroniser before it drives any synchronous reset, and command pulses and ``COMMAND_PENDING`` are masked while it is asserted. So a reset can drop a command in flight but never create one. Both resets clear both sides of the status handshake, so no copy from before a reset is delivered after it.

Four handshake flops at the ports clear as soon as their reset asserts, so that nothing moves in reset: the ready flop behind ``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready`` and ``apb_pslverr``. The stream pair takes ``rst_n`` through a synchroniser of its own, which keeps them off the main reset tree. The APB pair takes ``presetn`` directly, since it ends on a ``pclk`` edge and the first access after it must complete with no wait state. These four are left out of the scan chains as well.

Power domains
-------------

The partitions are on ``VDD_JN``, which the board regulator switches, and everything else is on ``VDD``. Isolation clamps are ordinary AND gates from the kit, powered from ``VDD`` and placed in the stations on every partition output that the spine reads, ``scan_out`` and status included. The three partition bits of ``result_data``, which the partition leaves at zero for the station to fill, end at the station unread and have no clamp. All partition outputs are active high, so no OR clamp is needed. The partition clock gates are on ``VDD`` as well. Memory contents are lost at power-off, and every power-up clears the directories.

The clamp enable is the sequencer's flop AND NOT ``scan_mode``, and ``pwr_req`` is its flop OR ``scan_mode``, so scan shift never closes a clamp or drops the rail. ``VDD_JN`` must be up before ``scan_mode`` rises.

Test
----

A test clock mux at the root of the ``clk`` tree and another at the ``pclk`` tree select ``scan_clk`` when ``scan_mode`` is high. Every clock gate is an ``ICGx1_ASAP7_75t_R`` in the RTL, and the flow swaps each ``clk`` gate for an SLVT one of the same function (see Clock tree). Its test enable follows ``scan_en``, which is a buffered net and never registered. The 16 top chains each run through one of the two chains of one partition and then through spine flops. Chain j starts at ``scan_in[j]``, passes chain j mod 2 of partition j/2 and that partition's station clamp, then about 814 spine flops, and leaves on ``scan_out[j]``. Every chain ends on a spine flop, which reset sets, so ``scan_out`` is never unknown in functional mode. A segment cut by location that holds no such flop takes the nearest one from a segment that has several. A partition chain ends on a flop that reset leaves alone. Inside a spine segment the flops of one clock gate form one run, and the 161 ``pclk`` flops lead the spine segments of the chains they fall in. The synchroniser flops are left out. Each partition has two chains of 2,780 and 2,781 flops, split at the median x of its flops. They are stitched by location after global placement, so that CI can check them, and reordered after the clock tree, leaf net by leaf net, with the same flops and ends. A location order alone puts most neighbours on different branches of the tree, and each such shift path needed a hold buffer. Every scan flop is an SDFH cell, which has only an inverted output, so each stage inverts the shifted bit. The flow writes each chain's order to ``scan_chains.txt`` beside its database. Every partition runs a memory BIST, a march test over its six macros, when the sequencer starts it on a command from the register file. Each macro's read word is compared beside the macro, where a fail flag is set on a mismatch, and ``status_bist_fail`` is the OR of the six flags, registered. It rises two cycles after a macro returns a failing word and holds until the next BIST starts.

Floorplan
---------

The partition's first outline was a 144 x 124 um core: (6,180 um2 of macros + about 3,000 um2 of cells) / 0.52. The cells came to more, and the core is now 144 x 132.57 um (see Sizes). Utilisation here counts cells, taps and macros over the core. The four store macros stand upright along the edge away from the pins, flush with the core, as two facing pairs so that each pair's pins face a logic channel. The directory macros and the walker sit between the pairs, and the ingress queue, update and result logic along the pin edge. The partition routes signals on M1 to M5, and its grid ends in M6 straps that are its supply pins.

The top is 644.856 x 339.46 um: four partition dies of 146.232 um on a 158.208 um pitch (the pitch rounded down to whole M5 tracks) and 12 um channels wide, and two partition dies of 134.73 um, the 46 um spine and two 12 um channels high. Four partitions are placed unmirrored in the south row with their pins facing north, four are mirrored about the x axis in the north row, and the spine, about 46 um high, runs between the rows. Channels are 12 um. Each station lies between the pin edges of its two partitions. The west end of the spine holds ingress, hash, dispatch, egress, the register file and the sequencer. The 870 stream pins are spread on M4 and M6 over a 70 um band of the west edge, which covers the spine and 12 um either side of it, because the spine's own 46 um edge gives only 838 slots at two-track spacing. The APB, regulator and scan pins sit on the west edge outside that band, and the ``clk`` and ``scan_clk`` pins at the southwest corner.

Clock tree
----------

``clk`` enters at the southwest corner and must reach all 57,466 of its sinks within 600 ps at SS with the late derate, with no more than 100 ps between the earliest and the latest. We budget the two levels as follows, and judge each tree against the budget at the clock tree stage, with estimated parasitics, before it is routed. The estimates are those of runs p23 and e13 (``runs/clock_tree.rst``). Routed, p23 puts its sinks 141.5 to 201.4 ps after the pin, with a spread of 59.8 ps, so the partition's segment misses its budget by 31 ps and its spread by 20 ps.

======================================================  ======================  ==========================
Segment (SS, late derate)                               Budget                  Estimate at the tree stage
======================================================  ======================  ==========================
``clk`` pin to each partition clock pin                 370 ps                  358 to 362 ps
partition clock pin to its registers and memory clocks  170 ps                  149 to 186 ps
spread inside one partition                             40 ps                   37 ps
spine flops                                             inside the skew window  480 to 545 ps
whole insertion                                         600 ps                  about 550 ps
======================================================  ======================  ==========================

The partition's clock pin sits at the middle of its pin edge, so the four stations' clock pins are at x = 85.1, 243.3, 401.5 and 559.7 um. The longest branch runs from the ``clk`` pin at (0, 10.8) to the north clock pin of station 3 at (559.7, 192.7): 159 um north in the west channel, 556 um east along the spine's centre line and 21 um across the spine, 736 um in all. The trunk goes east to the middle of the four stations, and a balanced H-tree reaches the four station taps from there. The H-tree adds no length to the longest branch, because station 3's branch never turns back west, and every other station's branch is exactly as long.

The trunk and the H-tree are routed on M7 going north and on M6 going east, the two layers of least resistance below the top's M7 limit (``flow/engine/route_layers.tcl``). We sized the repeaters on a chain of SLVT buffers at SS with the platform's layer parasitics:

============================  ========  ==========  ==========  ========
Repeater and wire             Spacing   Per stage   Per um      Slew
============================  ========  ==========  ==========  ========
BUFx12f on M4                 150 um    66.9 ps     0.446 ps    126 ps
BUFx12f on M6                 125 um    40.8 ps     0.326 ps    58 ps
BUFx12f on M7                 125 um    38.1 ps     0.305 ps    53 ps
BUFx16f on M6                 125 um    42.6 ps     0.341 ps    56 ps
BUFx24 on M6                  150 um    55.5 ps     0.370 ps    73 ps
BUFx16f on M6, double width   200 um    58.4 ps     0.292 ps    88 ps
============================  ========  ==========  ==========  ========

A BUFx12f every 125 um or less is used, because a larger buffer costs more in its input load than its drive saves, and double width gains under 10% while its jogs gave ``Rect Only`` markers in run e5. On M4, where the old trunk's east-west legs were routed, the same wire costs 0.45 ps a micron. The test mux drives one buffer beside it, and four repeaters then share the 477 um from there to the centre evenly, without a stop at the corner. Each half of the H-tree takes two stages of 79 um, because the centre buffer drives both halves, and each station's leg one more. In e13 that reaches the station 3 tap in 326 ps and the partition clock pins in 358 to 362 ps, where the chain alone would give about 300 ps: the stages at the branch points carry two or three loads, and the SLVT gates and the derate add the rest.

Inside the partition, the clock pin drives one root buffer, the root drives seven branch buffers, and each branch buffer drives a power of two of region buffers, which drive the leaf cells: the clock gate copies, the leaf buffers of the ungated registers and one leaf buffer for each memory clock pin. Every register and memory is therefore four cells below the pin. The four store macros stand on the south edge, and the logic between them lies in three channels that open only to the north, so a wire between two channels runs around a store. Each channel therefore gets a branch of its own (the leaf cells below the top of the stores, cut at every empty band of 8 um), and the band above the stores, which holds about 300 leaf cells, four. Each branch's leaf cells are then halved at the median into regions of about 26 (four regions in each quarter of the band, two in the west and centre channels and one in the east). With the band only halved (run p23), each of its two branch buffers drove eight regions and came 7 to 18 ps after the channels' branches. In run p21, whose regions were cut at the median alone, three region buffers reached across a store and their farthest registers came up to 100 ps late once routed (``runs/clock_tree.rst``).

Each of the partition's 33 RTL clock gates serves a queue or result entry of 128 to 152 registers, which the placer spreads over up to 100 um, wherever their readers are. So the registers of each gate are split by location into clusters of 16 on average and 20 at most, and every cluster gets a copy of the gate at its centre, on the same clock, enable and test enable (``flow/partition/clock_gate_clones.tcl``, 304 copies). The 821 ungated registers are split into clusters in the same way and get a leaf buffer each (66). The gate copies are ``ICGx5_ASAP7_75t_SL`` and the leaf buffers ``BUFx4f_ASAP7_75t_SL``. As ``ICGx3_ASAP7_75t_SL`` (p23), which has the same clock pin load, the copies came 18 ps after the ungated leaves on average, and their registers saw up to 62 ps of clock slew at TT against 60. The memory leaf buffers are ``BUFx12f_ASAP7_75t_SL``, because the nearest row can lie some way from a macro's clock pin, and the root, quadrant and region buffers are ``BUFx24_ASAP7_75t_SL``. Each partition clock gate in the stations is an ``ICGx4_ASAP7_75t_SL``, sized for the wire from the pin to the root.

At the top, each station tap drives its two partition clock gates, which sit in the spine at the partitions' clock pins, and the branches of the station's own flops and clock gates. The west end's branches hang on station 0's tap as well, so that every spine flop shares the trunk and the H-tree with the partitions and only the depth of its own leaf tree has to be matched. The tree builder makes the spine's leaf trees, and each spine leaf group is then delayed with SLVT delay buffers to the latest group, which is a partition's mean register arrival as its timing views carry it, less 10 ps (546 delay buffers in e15). The 10 ps allow for the spine's leaf nets, which are routed on M2 and M3 but estimated at the tree stage with the trunk's M6 and M7 wire: in e14 they came 10.7 ps later against the partition pins than estimated.

The skew limit is shared out as windows, not as means: every partition register must arrive inside one 60 ps window (40 ps inside a partition and 20 ps among the partition clock pins), and every spine flop inside the same window widened by 20 ps on either side.

The tree that this replaces (runs p20 and e12) reached the partition pins at 433 to 444 ps through nine BUFx12f stages on about 1,000 um of routed wire, mostly M4, and the tree builder's partition tree put the latest register eight cells below the pin, 170 to 250 ps after it. Its insertion was 745.3 ps (``runs/join_engine_top.rst``).

Power grid and IR drop
----------------------

Bumps sit on a 50 um grid in seven rows: one ``VDD`` and ``VSS`` row along the spine's centre line, and six ``VDD_JN`` and ``VSS`` rows over the partitions, 50, 100 and 150 um either side, with ``VSS`` on every other bump. Each 16 um pad feeds the M9 straps of its net under it. M8 and M9 carry all three nets in 2 um straps, 9 um apart for each net, so every pad lands on a strap of its own net. The spine's grid adds M5 straps every 5.4 um and M6 and M7 straps every 10.8 um. Over each partition a macro grid of 1.184 um M7 straps joins its M6 pins to ``VDD_JN`` and ``VSS``. ``VSS`` is one net joined in metal across the die.

The first grid (run e6) had 1.6 um M8 and M9 straps 13 um apart, 0.12 um M5 straps every 10.8 um, 0.544 um M7 straps over the partitions and five bump rows, and dropped 3.27% on ``VDD``, 3.34% on ``VDD_JN`` and 3.62% on ``VSS``. The spine's worst drop was in its edge rows, which are full of clock buffers and were fed through up to 10 um of thin M5, and the partitions' in the mesh and the M7 straps. Re-gridded on e6's routed database with the same instance powers, the present grid gave 1.27%, 1.37% and 1.20%.

The limit is a static drop of 3% at 1.25 times the sustained probe workload's power, which is 2.4% at the workload's power, since a static drop scales with current. It is shared as 0.8% inside a partition and 1.6% at the top, and the two are added for ``VDD_JN`` at each partition. Memory power is estimated at 2.0 mW per store macro and 1.5 mW per directory macro.

Ingress queue depth
-------------------

Dispatch spends a credit when it sends a tuple or a marker and gets it back when the partition frees the entry. The loop to the farthest partition, as built, is 12 cycles: the dispatch register, four station lane registers, the partition's ingress write and dequeue (2 cycles from ``tuple_valid`` to ``tuple_credit``), the station's credit flop and clamp, three return stages west and the counter update. The loop to station 0 is 6 cycles.

Dispatch accepts a beat only when every partition that it addresses has room for all of its tuples, so a beat waits whole. ``model/queue_model.py`` simulates eight queues of depth D with four uniformly random destinations a beat, whole-beat acceptance, a credit loop of L cycles and one dequeue per partition a cycle. Over 100,000 cycles a point it gives these rates, in tuples a cycle:

====  =====  =====  =====  =====  =====
D     L=8    L=10   L=12   L=14   L=16
====  =====  =====  =====  =====  =====
8     3.722  3.293  2.862  2.510  2.230
10    3.966  3.833  3.545  3.189  2.864
12    3.997  3.979  3.904  3.715  3.441
13    3.999  3.992  3.962  3.864  3.665
14    4.000  3.998  3.986  3.941  3.823
16    4.000  4.000  3.999  3.992  3.964
====  =====  =====  =====  =====  =====

At L = 12 the smallest depth that keeps 3.95 is 13. We use 16, which holds the goal up to a loop of 16 cycles, so closure can add up to four pipeline stages to the loop (for example a second lane register per station) without a change to the queue. It also keeps the queue pointers a power of two. The model leaves out batch markers, which cost one credit per partition per batch. The workload run measures 4.0 tuples a cycle (4,800 tuples in 1,200 cycles).

Port budgets
------------

The top's stream and APB budgets are the specification's: 450 ps on the input stream, ``s_axis_tready`` included, 500 ps on the output stream, ``m_axis_tready`` included, and 4 ns on APB, each counted from the mean clock arrival at the registers. Every stream and APB port is registered at the boundary, except that ``s_axis_tready`` is its ready flop gated by the sequencer's ``input_enable`` flop, so that the input closes in the cycle in which the engine leaves the on state.

The partition's budgets follow from its neighbours. Its inputs come straight from station flops: clock-to-output 60 ps, up to 35 um of wire and one buffer 120 ps, and 20 ps between the spine's and the partition's mean arrival, about 200 ps. We give them 300 ps, which leaves 670 ps inside the partition after uncertainty. Its outputs are flop-driven and pass one clamp before a station flop: clamp 30 ps, wire and buffer 120 ps, setup 30 ps and the 20 ps offset, about 200 ps, and they get 350 ps because the top routes these nets last. For hold, the inputs carry a minimum delay of 5 ps and the outputs 0 ps, counted from the same mean arrival, so the partition pads its own side of every boundary path.

Sizes
-----

The plan estimated 20,000 cells a partition and 18,000 in the spine. With ``PROBE_QUEUE_DEPTH`` at 12 the first synthesis of the partition gave 25,722 cells. The depth is set to 8, the bottom of its range and the nearest to the estimate, and with the store reads split per pair the partition synthesises to 24,218 cells, so its planned size is corrected to about 24,000. The ingress queue with its four-lane write (9,200 cells at depth 12) and the probe queue (6,400) are the largest units. The spine synthesises to about 38,500 cells and holds 38,981 after placement. Most of the difference from the plan is flops, since ASAP7 has no flop with an enable: the result buffers (4,032 flops), the two-entry result-lane stages (2,580 flops) and the lane registers of the four stations, and 1,080 clamp gates. The spine's planned size is corrected to about 39,000 cells. With eight partitions the engine holds about 233,000 cells and 48 macros, against about 178,000 planned.

The partition's core was first sized at 144 x 124 um for 3,000 um2 of cells. Cells and taps come to about 3,750 um2 at depth 8, so the core keeps its 144 um pin edge and grows to 132.57 um (491 rows), which holds utilisation at 52%. The die is then 146.232 x 134.73 um and the top 644.856 x 339.46 um.

Verification
------------

The testbench in ``tb/`` is written from ``interface.rst`` and checks the engine at its ports against the reference model's cases in ``tests/cases``. Each run is a plusargs entry of ``design.json``.

=============  ==============================================================================
Run            What it covers
=============  ==============================================================================
workload       build throughput (``FIGURE tuples_per_cycle``), then probes with the result stream full, which also gives the activity for power
directed       directory bypass cases (R1), four lanes aimed at one partition (R7), interleaved builds and probes (R9), tags, store write-register forwards
overflow       store overflow, overflow bits, clear, partitions filled to the limit
stalls         random input gaps and output stalls swept over chain walks, back-to-back batch markers (two seeds)
power          a power cycle before any beat after the first reset (no cut, no close beat), power-down with drain, power-up with a lagging regulator, ``ENGINE_ON`` toggled, ``rst_n`` pulsed while on (R4)
fault          ``pwr_good`` lost in mid-batch, during power-up, a clear and a BIST, the close beat and discard of the cut batch (R8, S2, S4), at twelve points around a four-beat batch, during a power-down's drain (``FAULT`` held until ``ENGINE_ON`` 0 or ``presetn``), and ``presetn`` alone after a fault while on, at four ``pclk`` phases, with ``pwr_req`` held low
commands       clear with results stalled and probes queued, BIST, a command while pending or off (S3), a clear or power cycle during the discard of a cut batch
resets         each reset alone in mid-traffic and at its minimum length, alone and together, ``rst_n`` with a batch open and then a power cycle before any beat (no cut, no close beat), and in each cycle of a command crossing (R6, S1), no beat on either stream at a ``clk`` edge with ``rst_n`` low, ``COMMAND_PENDING`` across ``rst_n``
registers      register access, error responses, reset values and counters, no access completed during ``presetn``, the age of ``STATUS`` and counter reads after it
bist_fault     BIST with a stuck read bit in every directory macro, then in every store macro, then with none, and the result kept through a clear
walks          long chains in every partition probed densely while builds continue, behind output stalls, and walks over one store macro while builds write it, with the next probe or a marker close behind
=============  ==============================================================================

``formal/`` proves the directory update and its bypass by k-induction against a reference directory. ``make formal-mutants`` runs that proof on the two directory mutants that no bench run can catch, and ``make formal-walker`` proves that the walker never starts a new probe from its held state into a write register that must write, and never restarts from its held state on an entry that is not a probe. Mutants and line and branch coverage are judged by the sign-off command at both levels. The three proofs, the mutants and the coverage all run in CI. Outside the bench, ``make four-state`` checks that no control output of the top is unknown after reset (Icarus), ``make power-off-sim`` powers the netlist off while idle with the partition outputs unknown and back on, and ``make scan-shift-partition`` and ``make scan-shift-engine`` shift patterns through every chain of the netlists.
