presetn after a fault (e19)
===========================

A ``presetn`` after a fault could start a power request. The engine is on with ``ENGINE_ON`` 1, ``pwr_good`` falls, and ``FAULT`` is set while the clamps close and ``pwr_req`` falls. With the rail down for more than the off time, a ``presetn`` of two ``pclk`` cycles alone raised ``pwr_req`` for about 5 ns. ``ENGINE_ON`` read 0 afterwards and had not been written.

Cause and fix
-------------

``fault_clear`` in ``engine_control`` took the ``presetn`` bridge into clk directly, and that bridge clears ``FAULT`` about three clk cycles after ``presetn`` falls. The ``ENGINE_ON`` register clears on the next ``pclk`` edge, up to 10 ns later, and then passes a two-flop synchroniser. In between the sequencer in OFF saw ``ENGINE_ON`` 1 and ``FAULT`` clear, with ``pwr_good`` low and the off count done, and moved to POWER_REQUEST until the 0 arrived.

The ``presetn`` term now also needs the synchronised ``ENGINE_ON`` at 0 (80da97b). At the minimum ``presetn`` length of two ``pclk`` cycles the bridge stays low for about 10 clk cycles after that 0 arrives, so ``FAULT`` still clears. We went through the other releases for the same fault by reading the RTL. A write of ``ENGINE_ON`` = 0 flips a toggle in the same ``pclk`` edge that clears the level, the two synchronisers differ by at most one cycle, and the ``FAULT`` flop adds that cycle. ``rst_n`` does not change ``ENGINE_ON``, and with both resets the sequencer's 64-cycle off count covers the crossing.

The bench run ``fault`` now ends with ``presetn`` alone after a fault while on, at 0.2, 2.5, 5.0 and 9.5 ns after a ``pclk`` edge. It watches ``pwr_req`` for 3 us, reads ``CTRL`` and ``STATUS``, and then powers up and runs a checked join. A scratch Verilator build with the previous ``engine_control`` fails at three phases::

    ERROR at 91363.0 ns: presetn 0.2 ns after a pclk edge, after a fault: pwr_req rose 4.5 ns after presetn fell, with ENGINE_ON cleared by it
    ERROR at 95235.0 ns: presetn 2.5 ns after a pclk edge, after a fault: pwr_req rose 4.2 ns after presetn fell, with ENGINE_ON cleared by it
    ERROR at 99107.0 ns: presetn 5.0 ns after a pclk edge, after a fault: pwr_req rose 3.7 ns after presetn fell, with ENGINE_ON cleared by it
    BENCH FAIL: 3 errors in run fault

At 9.5 ns the ``ENGINE_ON`` flop clears 0.5 ns after the fall, so the old spine passes there. With the mend all four pass. ``signoff run --only lock,design,bench,mutants,coverage`` gave bench 17 of 17, mutants 100% of all and 90% of control, and 100% of lines and branches.

Run e19
-------

The top was laid out again from synthesis by ``make engine-eco`` at 11 threads, with p24 r3 in every instance. The first start stopped in global placement when the scan stitch found no register with a reset in chain 1's segment::

    Error: global_place.tcl, 78 scan chains: chain 1 has no flop with a reset

The segments are cut by location, and in this placement the 816 flops behind partition 0's chain 1 held none of the 1,145 registers that synthesis names ``$_SDFF*``. Such a segment now takes the nearest one from a segment that has at least two (d841fe6)::

    scan chains: chain 1 takes u_control/u_statistics_counters.u_tuple_counter.low\[1\]$_SDFF_PN0_ from chain 9, 23 um from its centre

The second start ran from 21:17 to 01:38 UTC. Global route had no overflow (M4 at 24.9% at most), and the base route was clean after 12 iterations. In the closure round 29 load pins were over 240 ps on its new global route, 19 long nets were buffered and 2 far registers moved, and its estimates were +2.9 ps of setup and +5.6 ps of hold. The round's reroute was clean after 9 iterations (24,173, 3,385, 2,446, 87, 22, 18, 17, 17 and 0 violations). The swap found no pin over 310 ps.

Sign-off
--------

``make -j 2 -k engine-signoff own-signoff-checks`` ran from 01:38 to 02:41 UTC. Every check of the top passed but one::

    PASS  electrical   19 of 19 items passed, 375 s
          slew/func/SS: 0 pins over; worst scan_out[15] 0.2919 ns (at most 0.32)
    PASS  slack        63 of 63 items passed, 379 s
    PASS  drc          3 of 3 items passed, 3512 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail join_partition: build/signoff/join_partition.release/report.json says PASS, but changed since: rtl/spine/engine_control.sv
    SIGNOFF FAIL join_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    check-ir-sum: passed, at most 2.4%

Both levels share one file list, so the partition's verdict goes stale with any spine file, although the partition itself is unchanged.

``make -j 2 -k partition-signoff engine-signoff`` then ran both levels again on the same databases, from 02:41 to 03:42 UTC. The partition gave SIGNOFF PASS with 28 checks, but the top failed ``levels`` in the same way, because the check read the partition's release folder, written by ``make release`` on the previous tree, and not the new run::

    SIGNOFF PASS join_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail join_partition: build/signoff/join_partition.release/report.json says PASS, but changed since: rtl/spine/engine_control.sv
    SIGNOFF FAIL join_engine (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

With that stale folder moved out of the build, ``signoff run --only lock,levels`` on the same databases passed::

    PASS  levels       1 of 1 items passed, 9 s
    SIGNOFF PARTIAL join_engine (not signed off): 2 passed

``make -j 2 -k engine-signoff own-signoff-checks`` then ran once more on the same databases, from 04:27 to 05:23 UTC. It started at commit 1862b6e with a clean tree, and 78a8031, a change to the integration notes alone, was committed during the run. The partition's recorded run of 03:08 stood, and no release folder of either level was in the build. The top passed every check, the IR sum passed and every own script passed::

    PASS  slack        63 of 63 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 3308 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS join_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-ir-sum: passed, at most 2.4%

Its 18 recorded figures equal those already in ``signoff.csv``, so the file did not change. ``make -j 2 -k release`` followed from 05:23 to 06:29 UTC and applied the release bars at both levels, each in a folder of its own::

    SIGNOFF PASS join_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS join_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So both levels of e19 and p24 r3 are signed off, by runs in this build folder. One ``make signoff`` from a clean checkout of this tree has not been run.

=========================  ====================  ===========================
Figure                     e18                   e19
=========================  ====================  ===========================
Setup slack at SS          +10.8 ps              +7.0 ps
Hold slack at FF           +3.0 ps               +5.3 ps
Flat timing, setup / hold  +2.3 / +3.0 ps        +2.3 / +5.3 ps
Worst signal slew at SS    288.5 ps              291.9 ps (``scan_out[15]``)
Clock slew at TT           43.0 ps               34.9 ps
Port skew, clk / worst     14.0 / 33.8 ps        19.4 / 27.6 ps
Insertion, skew            563.4, 84.6 ps        563.5, 83.0 ps
IR, VDD / VDD_JN / VSS     1.17 / 1.54 / 1.18 %  1.22 / 1.54 / 1.13 %
Power                      284.96 mW             284.96 mW
Synthesised spine cells    40,612                40,517
Placed spine cells         48,852                48,743
SLVT, spine / all          18.1 / 17.7 %         18.5 / 17.8 %
Wire length                815,405 um            803,936 um
=========================  ====================  ===========================

The own scripts passed on e19: utilisation, SLVT share, clock insertion and skew, flat timing in every mode (setup +2.3 ps on the partition's walker path and +7.0 ps at the top, from ``m_axis_tready`` to the egress skid gate's enable; hold +5.3 ps at FF), scan shift through the 16 top chains (231,220 bits) and the 2 partition chains (22,372 bits), the four-state reset (1,419 cycles, 0 errors) and the power-off acceptance (0 of 13,089 spine flops unknown over 906 cycles, 3 batches matched after power-up). Chains 3, 5 and 9 now end inverted. The IR sum gave 1.77% to 2.21% at a partition.

``make clock-report`` on the same databases gives ``clk`` 405.2 ps of insertion and 66.8 ps of skew at FF, ``pclk`` 653.4 ps at SS and 414.2 ps at FF, and ``scan_clk`` in shift 586.1 ps at SS and 417.9 ps at FF. The hand-off views, the Liberty read-back and the IR maps of e19 are in ``handoff.rst``.
