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
