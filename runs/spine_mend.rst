Spine mend after release 1.0
============================

Six defects of the spine were found at the ports after release 1.0, each with the engine's own memory models, and all in ``engine_control`` and the two stream ends. The partition is not involved.

==============================================  ==============================================================  ================================================
Defect                                          Cause                                                           Mend
==============================================  ==============================================================  ================================================
beats taken after the sequencer leaves ON       ``s_axis_tready`` a flop loaded from ``input_enable``, itself     ready flop gated with ``input_enable``; CUT and
                                                a flop, so the port stayed high one or two edges after the       the close beat decided in CLAMP; ``discard_done``
                                                cut decision                                                    alone clears CUT
a beat taken at the first edge of ``rst_n``     the ready flop cleared by a synchronous flush                   ready flop and ``m_axis_tvalid`` cleared at once
                                                                                                                through a reset synchroniser of their own
APB accesses completing during ``presetn``      response flops without reset                                    ``apb_pready`` and ``apb_pslverr`` cleared at
                                                                                                                once by ``presetn``
stale STATUS and counters after ``presetn``     clk side of the status handshake reset by ``rst_n`` alone       reset by both resets
``COMMAND_PENDING`` after ``rst_n`` alone       pending compared with an acknowledge cleared before the         pending masked while either reset holds the
                                                request side was reset                                          crossing
``FAULT`` lost in a power-down's drain          FAULT cleared by the ``ENGINE_ON`` level, already 0 in a drain   FAULT cleared by a write of ``ENGINE_ON`` = 0
                                                                                                                (a toggle into clk) or ``presetn``
==============================================  ==============================================================  ================================================

Bench
-----

Each defect has a test in an existing run, since the bench already has the design check's limit of twelve runs. Each fails on the spine of release 1.0 (ca0acfd) and passes on the mended spine (0317ace onwards). The failures on the old spine, from the run logs::

    fault     fault -3.8 ns from batch A: TUPLE_COUNT grew by 116 over the rest of A and small, expected 104
    fault     m_axis_tlast of batch 1 came with 32 of its records missing
    fault     fault in a drain: 300 ns after pwr_good fell: STATUS is 00000000, expected 00000004 under mask 00000005
    commands  clear 2.5 ns into a discard: TUPLE_COUNT grew by 106 over the discarded beats and small, expected 104
    resets    s_axis_tready is high at a clk edge during rst_n, and the offered beat was taken
    resets    STATUS across rst_n: STATUS reads 00000041 24.7 ns after rst_n fell, with no command written
    registers an APB access of 000 (write 1) completed during presetn
    registers presetn of 2 pclk cycles in mid-stream: RESULT_COUNT read 111, but m_axis showed 119 to 135 records

Each run now has its own process in the bench, which cut its Verilator compile from 265 s to about 55 s. The fault test around a four-beat batch lets ``pwr_good`` fall at twelve points, which took 0, 0, 0, 0, 1, 2, 2, 3, 4, 4, 4 and 4 of its beats on the mended spine. The clear during a discard catches the old spine at four of its six phases, and the ``COMMAND_PENDING`` test at its one phase, since the false pending bit lasted about 20 ns against reads 20 ns apart. With short ``presetn`` pulses the old spine's copies were 55 to 95 ns old, inside the 100 ns rule, so the test catches it by the rule that the counters read 0 until a copy made after the reset has arrived.

On the mended spine, ``signoff run --only lock,design,bench,mutants,coverage`` at 725793b gave the top 100% of its 30 mutants and 90% of its 20 control mutants, as at release 1.0, and 99.78% of lines and 99.73% of branches. The one branch left was the synchronous reset of ``m_axis_tvalid``, which the stream reset synchroniser made dead, and 29f0bea removes it.

Synthesis and constraints
-------------------------

A scratch synthesis with the placed partition's views showed that Yosys merged the new stream reset synchroniser into the main one, since their flops are equal, even with ``keep`` on the cells. It now keeps its own hierarchy (``flow/engine/keep_registers.tcl``). A first SDC gave ``presetn`` to the APB outputs a 10 ns bound. Early sign-off on that synthesis found that it matched no path, since no timed path runs through the clear pins to the ports, and broke the specification's 1 ns bound on max delays, so it was taken out. ``crossings`` and ``structure`` then passed on the scratch placement, with ``presetn`` to the two APB flops listed as scheme ``other``.

Layout (e17)
------------

The partition was rebuilt from this tree with an empty build folder (``make partition-views``, 1 h 50 min at 8 threads), and its sign-off run gave SIGNOFF PASS with 28 checks, ``lock`` included, and the figures of release 1.0 (setup +2.1 ps, hold +9.3 ps, 31.82 mW, 24,212 cells synthesised).

The top's flow (``make engine-eco``, 11 threads) was started once with the synchronous reset branch of ``m_axis_tvalid`` still in, and stopped in its clock tree to take it out. The second start ran from 22:22 to 01:41 UTC, synthesis to the slew swap. After the closure round's repair, on global-route estimates, setup was +13.2 ps and hold +5.1 ps, and the reroute of every signal net was clean in its 6th iteration. The slew swap gave three drivers their SLVT twin::

    slew swap: place14271 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, 327.7 to 316.1 ps
    slew swap: place15709 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 327.3 to 321.1 ps
    slew swap: place14777 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 311.0 to 303.7 ps

The second one stays over the limit, and the sign-off run found it::

    FAIL  electrical   16 of 19 items passed, 339 s
          fail slew/func/SS: 1 pins over; worst g_station[1].u_station/lane_out_data[473]$_DFF_P_/D 0.3211 ns (at most 0.32)

It stands in ``signoff/pending``. The next step is a resize of ``place15709`` in an ECO round with a local reroute, which did not fit in this run.

Sign-off of the top (8 jobs, 02:24 to 03:17 UTC, in the build of e61f9c0, whose RTL and flow are those of 29f0bea), with the own scripts beside it::

    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  crossings    12 of 12 items passed
    PASS  equiv, rtl, structure, lvs, routing, grid, macros, power, parasitics, corners, sdc, constrained, exceptions
    PASS  ir           3 of 3 items passed (VDD 1.17%, VDD_JN 1.54%)
    PASS  bench, gatesim (24 of 24), coverage, mutants
    check-utilisation, check-slvt (spine 18.1%, all 17.7%), check-clock (563.6 ps, skew 84.4 ps), flat-timing: passed
    scan shift through every chain at both levels, four-state reset (1,419 cycles, 0 errors): passed
    PASS  drc, levels, goals
    SIGNOFF FAIL join_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    check-ir-sum: passed, at most 2.4%
    power-off: 906 cycles watched, 0 spine flops went unknown; small: 3 batches matched the reference

Its figures against release 1.0 (e16 r1b)::

    figure            e16 r1b     e17
    setup slack (SS)  +0.8 ps     +8.7 ps
    hold slack        +1.4 ps     +1.7 ps
    power             284.85 mW   284.96 mW
    synth cells       40,221      40,612
    wire length       804,562 um  815,614 um
    insertion, skew   574.5, 93.3 ps   563.6, 84.4 ps

``--record`` wrote these figures into ``runs/signoff.csv``. The file is kept at release 1.0's figures, since e17 is not signed off.

Flat timing of both levels gave setup +2.3 ps at SS (the partition's walker path) and hold +1.7 ps at FF in func. The hand-off views, the IR maps and the routed picture were not written again for e17.

A picture target started in the same build while the sign-off ran found the final stage's stamp rewritten by the sign-off's make and began the final stage and the closure round again. It was stopped. The swapped database that the sign-off read was not touched, but the closure round's folder of e17 was emptied, so ``make`` would build the round again before anything that reads it.
