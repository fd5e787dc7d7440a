Interface
=========

The engine is seen from outside through an input tuple stream, an output result stream, an APB register file, the regulator handshake and the test pins. This document gives everything that can be observed at those ports, so that a testbench and a reference model can be written from it alone. Where two requests can meet on one address or resource, the outcome is stated, or the order is stated to be free.

Ports
-----

============================  =====  =====  =========  ==============================================
Port                          Dir    Width  Clock      Use
============================  =====  =====  =========  ==============================================
``clk``                       in     1                 engine clock, 1.0 GHz
``rst_n``                     in     1      async      engine reset, asserted low
``s_axis_tvalid``             in     1      clk        input beat valid
``s_axis_tready``             out    1      clk        input beat accepted
``s_axis_tdata``              in     512    clk        four tuples, lane 0 in bits 127:0
``s_axis_tkeep``              in     64     clk        16 bits per lane
``s_axis_tlast``              in     1      clk        last beat of a batch
``m_axis_tvalid``             out    1      clk        output beat valid
``m_axis_tready``             in     1      clk        output beat accepted
``m_axis_tdata``              out    256    clk        two result records
``m_axis_tkeep``              out    32     clk        16 bits per record
``m_axis_tlast``              out    1      clk        last beat of a batch's results
``pclk``                      in     1                 APB clock, 100 MHz
``presetn``                   in     1      async      APB reset, asserted low
``apb_psel``                  in     1      pclk
``apb_penable``               in     1      pclk
``apb_pwrite``                in     1      pclk
``apb_paddr``                 in     12     pclk       byte address, bits 1:0 ignored
``apb_pwdata``                in     32     pclk
``apb_prdata``                out    32     pclk
``apb_pready``                out    1      pclk
``apb_pslverr``               out    1      pclk
``pwr_req``                   out    1      async      request for the partition rail VDD_JN
``pwr_good``                  in     1      async      VDD_JN is up
``scan_clk``                  in     1                 test clock, 100 MHz
``scan_mode``                 in     1      static     test mode
``scan_en``                   in     1      scan_clk   shift enable
``scan_in``                   in     16     scan_clk   chain inputs
``scan_out``                  out    16     scan_clk   chain outputs
============================  =====  =====  =========  ==============================================

``clk``, ``pclk`` and ``scan_clk`` are asynchronous to each other. All stream ports follow AXI4-Stream: a beat moves in a cycle where valid and ready are both high, and a valid beat is held unchanged until it moves.

Tuples and records
------------------

A tuple is 128 bits.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
63:0       key
111:64     payload
127:112    flags    bit 0 is 1 for a probe and 0 for a build. The other bits are carried to the result record of a probe and otherwise ignored
=========  =======  ===========================================================

Lane ``i`` of an input beat is ``s_axis_tdata[128*i+127:128*i]``. It holds a tuple when all 16 bits ``s_axis_tkeep[16*i+15:16*i]`` are 1, and is empty otherwise. Lanes may be empty in any pattern, and a beat with no tuple is legal. Tuples of one beat are taken in lane order, lane 0 first.

The hash of a tuple is the CRC-32C of its key: the Castagnoli polynomial 0x1EDC6F41 in reflected form (0x82F63B78), initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, over the key's eight bytes, least significant byte first. With this definition the ASCII string "123456789" gives 0xE3069283. The tuple goes to partition ``hash[2:0]``, bucket ``hash[11:3]``, and sets tag bits ``hash[15:12]`` and ``hash[19:16]``.

A result record is 128 bits.

=========  ==============  =================================================
Bits       Field           Meaning
=========  ==============  =================================================
47:0       probe payload   payload of the probe tuple
95:48      build payload   payload of the matching build tuple
98:96      partition       ``hash[2:0]`` of the key
111:99     hash            ``hash[15:3]`` of the key
127:112    flags           flags of the probe tuple
=========  ==============  =================================================

Output beats
------------

An output beat carries up to two records. Record 0 is ``m_axis_tdata[127:0]`` with ``m_axis_tkeep[15:0]``, and record 1 is ``m_axis_tdata[255:128]`` with ``m_axis_tkeep[31:16]``. A record is present when its 16 keep bits are 1, and they are all 0 when it is absent. Records of partitions 4 to 7 only ever appear as record 0, and records of partitions 0 to 3 only as record 1. A beat with ``m_axis_tlast`` high may carry zero, one or two records.

Joins
-----

The engine keeps one hash table, split over eight partitions, from power-up or the last clear until the next clear or power-down. Batches do not reset it, so a table built in one batch can be probed in later ones.

- A build tuple inserts its key and payload into its bucket. Builds in one partition take store entries in arrival order, from 0 to 1,023. A build that arrives when its partition already holds 1,024 entries is dropped and sets that partition's overflow bit. Keys need not be unique.
- A probe tuple produces one record for every build in its bucket with an equal key that arrived at the engine before the probe and was not dropped. A build and a probe in the same beat arrive in lane order.
- The records of one probe come newest build first. The records of one partition come in probe arrival order. Records of different partitions may interleave in any order.
- A build or probe never produces any other output. The flags of a build are not stored.

Batches
-------

A batch is the run of beats up to and including a beat with ``s_axis_tlast`` high. For each batch the engine sends exactly one output beat with ``m_axis_tlast`` high. Every record of the batch's probes is sent before or in that beat, and no record of a later batch is sent before or in it. A batch with no match gives a single beat with ``m_axis_tlast`` high and no records. A fault loses the ``m_axis_tlast`` beat of every batch whose ``s_axis_tlast`` beat had been accepted and whose ``m_axis_tlast`` beat had not been offered, together with the rest of its records.

The output stream is not otherwise aligned to the input. Beats without ``m_axis_tlast`` carry one or two records, never none.

Throughput
----------

With ``m_axis_tready`` held high and the engine on, the engine accepts four tuples a cycle with uniformly distributed keys. The figure is measured over a build phase as tuples accepted divided by the cycles from the first to the last accepted beat, and must be at least 3.95. Each partition takes one tuple and makes one chain step a cycle, so a burst aimed at a single partition is taken at one tuple a cycle. The result stream can carry two records a cycle, one from each row of partitions.

Registers
---------

The register file is on ``pclk``. Every access outside ``presetn`` completes with no wait state. An access to an address that is not listed, or a write to a read-only register, completes with ``apb_pslverr`` high, changes nothing and reads 0.

=======  ================  ======  ===========================================================
Offset   Name              Access  Contents
=======  ================  ======  ===========================================================
0x000    ``CTRL``          RW      bit 0 ``ENGINE_ON``, the request to power the partitions
0x004    ``COMMAND``       W       bit 0 ``CLEAR``, bit 1 ``BIST``. Writing 1 starts the command. Reads 0
0x008    ``STATUS``        R       engine state, see below
0x010    ``TUPLE_COUNT``   R       tuples dispatched to the partitions, modulo 2^32
0x014    ``RESULT_COUNT``  R       records sent on ``m_axis``, modulo 2^32
0x018    ``BATCH_COUNT``   R       beats sent with ``m_axis_tlast`` high, modulo 2^32
=======  ================  ======  ===========================================================

The engine acts on a write of ``CTRL`` within one ``pclk`` cycle and four ``clk`` cycles of the access.

``STATUS`` bits:

======  ===================  ===============================================================
Bit     Name                 Meaning
======  ===================  ===============================================================
0       ``ON``               partitions powered, cleared and unclamped
1       ``BUSY``             a power sequence, drain, clear or BIST is running
2       ``FAULT``            ``pwr_good`` fell while the engine was on. Held until ``ENGINE_ON`` is written 0 after the fall, even if it already reads 0. ``presetn`` clears it, as a write of 0 does
3       ``CUT``              a batch was cut, and its rest is still to be discarded
4       ``BIST_DONE``        a BIST has finished since the last one started
5       ``BIST_FAIL``        the last BIST found a fault in some partition
6       ``COMMAND_PENDING``  a command written over APB has not yet been taken by the engine
15:8    ``OVERFLOW``         one bit per partition, set by a dropped build, cleared by a clear or power-up
23:16   ``BIST_FAIL_PART``   one bit per partition, from the last BIST
======  ===================  ===============================================================

Bit 6 is the register file's own state and is current. All other ``STATUS`` bits and the counters live on ``clk`` and reach the register file as a copy that is refreshed at least every 100 ns while ``clk`` runs. So a read shows the engine as it was at most 100 ns earlier, and the counters are read back complete once traffic has stopped for 200 ns. The counters are cleared by ``rst_n`` only.

A command is written with ``COMMAND``. Writing 1 to both bits starts a clear. A write of ``COMMAND`` while ``COMMAND_PENDING`` is set completes with ``apb_pslverr`` high and is dropped. A command that reaches the engine while it is not on, or while ``ENGINE_ON`` is 0, is dropped without trace. While the engine is on and no power-down drain or other command runs, a command is taken within three ``pclk`` cycles of its write, which clears ``COMMAND_PENDING``. Otherwise it waits for that to end.

Power sequence
--------------

``pwr_req`` and ``pwr_good`` form a four-phase handshake with the board regulator. The engine only raises ``pwr_req`` after it has seen ``pwr_good`` low, and counts only a rise of ``pwr_good`` that follows its request. All counts below are ``clk`` cycles and include the two-flop synchronisers.

Power-up starts when ``ENGINE_ON`` is 1, ``FAULT`` is clear, ``pwr_good`` reads low and the engine has been off for at least 64 cycles.

1. ``pwr_req`` rises.
2. The engine waits for ``pwr_good`` to rise. The 32 cycles for the rail to settle start at the third ``clk`` edge after the rise.
3. The partition clocks start with the partition reset held for 8 cycles.
4. The partition reset ends and each partition clears its table. The engine waits 160 cycles.
5. The clamps open and ``ON`` is set at the 203rd ``clk`` edge after the rise of ``pwr_good``, and ``s_axis_tready`` can rise at the 204th.

Power-down starts when ``ENGINE_ON`` is 0 while the engine is on.

1. ``s_axis_tready`` falls and no further beat is accepted.
2. The engine waits until every tuple already accepted has been processed and every record and batch marker has left on ``m_axis``. This needs ``m_axis_tready``.
3. The clamps close, the partition clocks stop, the partition reset is asserted and ``pwr_req`` falls. ``ON`` clears.

If ``ENGINE_ON`` returns to 1 before power-down ends, the power-down still finishes and a new power-up follows.

A fall of ``pwr_good`` while ``pwr_req`` is high and the rail has been seen up is a fault. Within three cycles of the fall the clamps close and the partition clocks stop, and then the partition reset is asserted and ``pwr_req`` falls. There is no drain. Every tuple, record and marker inside the engine is lost, except an output beat that was already offered on ``m_axis``, which stays until it is accepted. New beats, with correct records, can still be offered on ``m_axis`` for up to six ``clk`` cycles after the fall. ``FAULT`` is set, and the engine stays off until ``ENGINE_ON`` has been written 0 and then 1. A fall during a power-down's drain is a fault too, and there ``ENGINE_ON`` must be written 0 again although it already reads 0.

Clear and BIST
--------------

Both commands take effect at one point in the tuple order. When a command reaches the engine it holds ``s_axis_tready`` low, drains as for power-down, starts the command in all partitions, waits for all of them, and then opens the input again. Every tuple accepted before the command is processed against the old table, and every tuple accepted after it sees the new one. ``BUSY`` is set meanwhile.

- A clear empties the table in every partition. Store allocation starts again at entry 0 and the overflow bits clear.
- A BIST tests all six memories of every partition with a march test and then clears the table. ``BIST_DONE`` is set and ``BIST_FAIL`` and ``BIST_FAIL_PART`` show the result. A clear and a BIST each take under 5 us.

If ``ENGINE_ON`` falls during a command, the command finishes first.

Cut batches
-----------

A batch is open from its first accepted beat until its beat with ``s_axis_tlast``. If the engine leaves the on state while a batch is open, by power-down, a fault or a fall of ``presetn``, the batch is cut and ``CUT`` is set. ``s_axis_tready`` falls as the engine leaves the on state, and every beat accepted before that counts, so a batch whose ``s_axis_tlast`` beat was accepted is never cut. At the next power-up the engine first sends one beat with ``m_axis_tlast`` high and no records, which closes whatever it had sent of the cut batch. It then accepts and discards input beats up to and including the next beat with ``s_axis_tlast`` high, and clears ``CUT``. Discarded tuples are not counted. The next beat starts a new batch. A clear or BIST written during the discard holds the input as usual, and the discard goes on when the input opens again. A batch that is cut again while its rest is being discarded gets no second closing beat. The discard goes on after the next power-up.

Resets
------

===========  =====================  ===============================================================
Reset        Minimum length         Effect alone
===========  =====================  ===============================================================
``rst_n``    4 ``clk`` cycles       Everything on ``clk`` returns to its reset state: the engine is off with clamps closed, ``pwr_req`` low, tables lost, streams empty, counters and ``CUT`` cleared. The register file keeps ``CTRL``. After the reset the engine follows ``ENGINE_ON`` again, starting with the check that ``pwr_good`` is low
``presetn``  2 ``pclk`` cycles      The register file returns to its reset state, so ``ENGINE_ON`` is 0 and the engine powers down as above. Streams and tables are otherwise untouched until then
===========  =====================  ===============================================================

Both resets assert asynchronously and end synchronously to their own clock. Each reset is also brought into the other clock domain, where it clears the command and status handshakes. A command in flight when either reset arrives is dropped, and a reset never starts a command, so ``COMMAND_PENDING`` reads 0 from the moment either reset asserts.

No beat moves on ``s_axis`` or ``m_axis`` at a ``clk`` edge where ``rst_n`` is low. ``s_axis_tready`` and ``m_axis_tvalid`` fall as ``rst_n`` falls, and an output beat that was offered is withdrawn. No APB access completes while ``presetn`` is low, because ``apb_pready`` falls with it. A master that holds an access through the reset gets its answer one ``pclk`` cycle after the reset ends. After ``rst_n`` ends, ``s_axis_tready`` stays low at least until a power-up completes. After ``presetn`` ends, the next APB access completes normally, whatever ``rst_n`` is doing, although ``STATUS`` and the counters read 0 until a copy made after the reset has arrived. Because ``rst_n`` clears ``CUT``, a stream source that is not reset with the engine must restart at a batch boundary.

Where requests meet
-------------------

==============================================  =====================================================================
Case                                            Outcome
==============================================  =====================================================================
Two builds of one key                           both are kept, and a probe of the key gets two records, newest first
Builds and probes of one bucket in one beat     taken in lane order
A probe right behind a build of its bucket      the probe sees the build
Two builds in one directory word, any spacing   both inserts are kept
Builds into a full partition                    dropped, overflow bit set, later builds in other partitions unaffected
Records of different partitions                 order free, each partition's records in order
``m_axis_tlast`` against records                every record of a batch before or in its ``m_axis_tlast`` beat
Clear or BIST against tuples in flight          the command falls between two accepted beats, as above
Clear or BIST written while not on              dropped
A second command while one is pending           ``apb_pslverr``, dropped
A command written while another runs            pending until that one ends, then run, or dropped if the engine is no longer on
``ENGINE_ON`` written 0 during a command        the command finishes, then power-down. ``s_axis_tready`` stays low between the two
``ENGINE_ON`` written 1 during power-down       power-down finishes, then power-up
``ENGINE_ON`` written 0 during power-up         before ``pwr_good`` rises the request is withdrawn and the engine stays off, afterwards power-up finishes and power-down follows, with ``s_axis_tready`` low between the two. Within two ``clk`` cycles of the rise, either outcome can occur
``pwr_good`` falls during power-up              fault, as for a fall while on
``pwr_good`` rises without a request            ignored
``rst_n`` and ``presetn`` together              both domains reset, ``ENGINE_ON`` 0, the engine stays off
==============================================  =====================================================================

Test
----

With ``scan_mode`` high the clock of every register, in the spine and in the partitions, comes from ``scan_clk``, the clamps stay open and ``pwr_req`` is held high. VDD_JN must be up before ``scan_mode`` rises. With ``scan_en`` high every chain shifts one bit per ``scan_clk`` cycle from ``scan_in[n]`` to ``scan_out[n]``. Chain ``2*p + c`` runs through spine registers and through chain ``c`` of partition ``p``.
