Surviving mutants after release 1.0
===================================

The sign-off runs of release 1.0 (``runs/make_signoff.rst``) passed their mutant bars, but eleven mutants of the two samples survived every bench run. We added a bench run for the BIST's fail path and one for the walker's restart paths, ran the directory proof on the two directory mutants, and proved that two walker mutants act only in unreachable states. The RTL did not change, so the draw is the same as at eede22c.

BIST with faulty memories
-------------------------

No bench run ever saw a BIST fail, so nothing checked ``BIST_FAIL`` or ``BIST_FAIL_PART`` apart from reading 0. Both memory models now take a fault window from plusargs, in which bit 0 of every read word reads 0 (``doc/specification.rst``, Memories). The new run ``bist_fault`` runs three BISTs: with every directory macro faulty, with every store macro faulty, and with no fault. The first two must report ``BIST_FAIL`` with ``BIST_FAIL_PART`` at ``ff``, the result must stay through a following clear, and the third must report a clean result. A join on the cleared table follows::

    [4173.3 ns] BIST with directory faults: done within 2760 ns, STATUS 00ff0031
    [8803.3 ns] BIST with store faults: done within 2780 ns, STATUS 00ff0031
    [12783.3 ns] BIST after the faults: done within 2760 ns, STATUS 00000011
    BENCH PASS

The run takes about 0.2 s. It catches three of the survivors:

=========  =======================================================================  ========================================================================
Level      Mutant                                                                   Failing check in ``bist_fault``
=========  =======================================================================  ========================================================================
partition  ``partition_control.sv:56`` ``status_bist_fail`` stuck at 0              both faulty BISTs read no failure (``STATUS 00000011``)
top        ``partition_bist_check.sv:24`` the BIST start never clears ``fail``      the BIST after the faults reads ``00800031`` (partition 7 still failing)
top        ``station.sv:212`` bit 1 of a station's ``status_bist_fail`` stuck at 0  ``BIST_FAIL_PART`` reads ``bf`` after both faulty BISTs and the clear
=========  =======================================================================  ========================================================================

It also covers the last two lines of ``partition_bist_check`` (the fail flag set on a mismatch), so line and branch coverage reach 100% at both levels.

Directory mutants and the proof
-------------------------------

Two survivors sit in ``partition_directory``. One sets bit 0 of the other half in the write mask of a build into the high half, and the other holds the directory read enable high. ``make formal-mutants`` runs the directory proof on each (``formal/README.rst``, Surviving mutants). With the write-mask mutant the proof succeeds once the two assertions on the mask itself are left out, since the extra bit carries the word's own value. With the read enable held high every property holds. A control mutant that drops bit 0 of the low half from every write fails the same proof. So neither survivor changes what a partition sends, and no bench run can catch them.

Walker restarts
---------------

The three walker survivors live in the paths that start a probe from the walker's held state and restart it after a stop. The new run ``walks`` builds chains of tens of entries in every partition and probes them densely while builds continue, in batches of one to four beats, at full output rate and behind output stalls of random length. Timed blocks follow in each partition: a probe walks a chain that lies wholly in one store macro while every fourth build writes that macro, and a second probe of the chain reaches the walker within a few cycles of the first walk's end, sometimes with a batch marker between them. The run passes in about 0.9 s, but it catches none of the three. An RTL build of the bench with a monitor of the trigger conditions (not kept in the repository) shows why:

- ``partition_walker.sv:195`` (top, ``held_entry_marker`` stuck at 1 in ``held_marker_issue``) acts only when a new probe starts from the held state in a cycle where a second store write meets a full write register in the probe's head macro. A register stays full into such a cycle only if the walker read that macro in the cycle before, and then the walker is not idle, or if a write to the same macro came in the cycle before, and consecutive builds always take consecutive entries in different macros. The monitor counted 2,177 such starts and 457 second-write cycles in ``walks`` and never both at once, in any run.
- ``partition_walker.sv:194`` (partition, ``held_resume`` stuck at 0 in ``held_wants``) acts only when the walker restarts a dropped read while the queue entry at its held offset is not a valid probe. A restart is set up only for a dropped chain read, whose probe stays queued until its last word is compared, or for the next probe's head once that probe is valid. The monitor counted 5,365 restarts in ``walks`` and none of them with such an entry.
- ``partition_walker.sv:263`` (top, ``held_read_offset[1]`` inverted) moves the held offset two entries away in some held cycles, and the next use of the value moves it back. An offset of 3 reads as an empty entry, so the walker starts the right probe or marker one cycle later. In a comparison of the partition's outputs with and without the mutant over 260 random traffic patterns (also not kept), the records, their order and the batch ends were the same, and the mutant took 163,788 cycles against 163,484 in one of them. The interface gives no bound on when a probe starts, so no check from the specification catches it.

So the first two cannot occur in operation, and the third changes only the walker's timing. ``walks`` stays in the bench as a stress run of the walker, its write registers and the markers behind a walk.

``make formal-walker`` (``formal/README.rst``, Walker held-state proof) turns the first two arguments into a proof. The probe queue and the walker are the RTL, the queue protocol and the allocation order of store writes are assumptions, and the store read data, keys, heads and result room are free in every cycle. Both trigger conditions are proved unreachable by k-induction, which closes at two cycles with seven invariants, with the probe queue at depth 8 and at 16, and abc pdr proves them again without the invariants. The proof also shows that ``must_write`` is never set in any cycle in which the walker issues from its held state. Covers reach a new probe from the held state, ``must_write``, a restart and a restart right behind a marker by step 7. With the store write address left free, the first property fails in step 5 on three writes in a row to one macro. The five tasks take 10 to 22 s of wall time with four jobs. So the mutants at lines 195 and 194 act only in states that the partition cannot reach, which the monitor counts had only suggested.

Survivors that the engine's ports cannot show
---------------------------------------------

Three survivors in the partition's control change the partition's ports only in states that the engine never produces, so the bench, which drives the engine's ports, cannot reach them:

- ``partition_control.sv:33``: ``table_ready`` ignores a clear in progress. The ingress queue would then pass tuples into the pipeline during a clear. But the sequencer starts a clear or BIST only after every partition has drained, and opens the input again only once every partition reports its clear done (or its BIST done, which is set at the end of the clear that follows the BIST). After power-up it waits 160 cycles for the 128-cycle clear. So no tuple reaches a partition during a clear.
- ``partition_control.sv:71``: ``status_bist_done`` rises at the start of the clear that follows a BIST instead of at its end. The sequencer then opens the input about 127 cycles early, but the queue holds the tuples until ``table_ready`` rises, so every record is the same. Only the time at which ``BUSY`` falls changes, and the interface gives a BIST only an upper bound (5 us).
- ``partition_ingress.sv:146``: ``busy`` ignores the ingress queue's count. A tuple stays in the queue alone for one cycle at most, since it is dequeued at once while ``table_ready`` is high, and the drain waits for four quiet cycles after every idle term, so the sequencer never acts on the shorter idle.

Each of these masks the other. A partition-level bench could drive the partition's ports into these states, but the interface specifies the partition only as the engine uses it.

Figures
-------

``signoff run --only design,bench,mutants,coverage`` at each level, at 05a1b41 (4 jobs) and at 9642088 (6 jobs, with ``gatesim`` on the release build's netlists):

=====================  ============================  ============================  ============================
Figure                 Release 1.0 (eede22c)         ``bist_fault`` (05a1b41)      ``bist_fault``, ``walks`` (9642088)
=====================  ============================  ============================  ============================
Partition mutants      90% all, 80% control          90% all, 85% control          90% all, 85% control
Top mutants            93.3% all, 90% control        100% all, 90% control         100% all, 90% control
Partition coverage     99.4% lines, 99.2% branches   100%, 100%                    100%, 100%
Top coverage           99.8% lines, 99.7% branches   100%, 100%                    100%, 100%
Bench runs             10                            11                            12 (the design check's limit)
Gate-level items       20 at each level              22 at each level              24 at each level
=====================  ============================  ============================  ============================

At 9642088 the gate-level benches (``gatesim``) ran all twelve runs on the synthesised and final netlists of the release build at both levels, from four random starts each, and passed. ``bist_fault`` takes 0.20 s and ``walks`` 0.91 s of Verilator wall time in the top's bench. ``make formal-mutants`` passed in 52 s.

Whole sign-off at 7953f92
-------------------------

Both levels were then signed off again in full at 7953f92 (the bench runs, the two proofs and these records), on the release build's databases and views, each run in a folder of its own without ``--record``, so that ``record`` compared every figure with ``runs/signoff.csv``. The partition ran with 4 jobs and the top with 8, side by side, from 06:09 to 06:58 UTC::

    SIGNOFF PASS join_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS join_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed with 19 and 20 figures, ``levels`` passed at the top, and setup (+0.8 ps), hold (+1.4 ps) and power (284.85 mW) are the release's. ``lock`` was not applicable because the clone had no locked copy beside it.

Batch-open flag after reset (18af146)
-------------------------------------

``ingress_buffer.sv`` line 85 with ``batch_open`` reset to 1 instead of 0 passed every bench run. The flag follows each accepted beat (``!s_axis_tlast``), and every run accepted a beat before its first power-down after a reset, so the reset value never reached the sequencer's cut decision. The interface says that a batch is open only from its first accepted beat, and that ``rst_n`` clears ``CUT`` so that the source restarts at a batch boundary (``doc/interface.rst``). With the flag at 1, a power-down before any beat sets ``CUT``, and the next power-up sends a close beat and discards the next batch.

Two checks now cover it, with the RTL unchanged:

- ``power`` starts with a power cycle before any beat after the first reset.
- ``resets`` pulses ``rst_n`` with a batch of ``mixed`` open, waits for the engine to come back on, and power-cycles it before any beat.

Each then expects ``CUT`` and ``FAULT`` at 0 after the power-down, joins ``small`` checked exactly, and reads ``STATUS`` again. ``resets`` also reads the counters. A scratch Verilator build of the bench with the changed line (the sign-off command's build line, with the edited file in place of the RTL's) fails both runs::

    ERROR at 1573.3 ns: power cycle with no beat since the reset: STATUS is 00000008, expected 00000000 under mask 0000000c
    ERROR at 3136.5 ns: unexpected m_axis_tlast, after the 0 expected
    ERROR at 3289.5 ns: m_axis_tlast of batch 1 came with 28 of its records missing
    ERROR at 103262.0 ns: small: 1 of 3 output batches and 16 records still missing after 100000 ns
    BENCH FAIL: 8 errors in run power

    ERROR at 5863.3 ns: power cycle with no beat since rst_n: STATUS is 00000008, expected 00000000 under mask 0000000c
    ERROR at 107953.3 ns: after a power cycle with no beat since rst_n: TUPLE_COUNT is 56, expected 104
    BENCH FAIL: 10 errors in run resets

(The lines above are taken from the runs' full lists of errors, which also name record mismatches in batch 1.) On the unchanged RTL all twelve runs pass. Together they take 8.3 s of Verilator time (``rtl_simulation_s``), ``power`` 0.35 s and ``resets`` 2.10 s. ``make partition-function engine-function`` on the tree of 18af146 passed at both levels:

=====================  ============================
Figure                 18af146
=====================  ============================
Partition mutants      90% all, 85% control
Top mutants            100% all, 90% control
Partition coverage     100% lines, 100% branches
Top coverage           100% lines, 100% branches
=====================  ============================

The RTL did not change, so the draw is the one above, and its eight survivors are the same.
