make signoff at 7463a20: the bench of 18af146 from a clean clone
=================================================================

At 18af146 the bench runs ``power`` and ``resets`` gained a power cycle before any beat after a reset (``runs/mutants.rst``, Batch-open flag after reset). The sign-off runs of e19 and p24 r3 used the bench before it, and both levels' sign-off reads the bench (``bench``, ``gatesim``, ``mutants``, ``coverage``, and ``levels`` at the top). This record is of one ``make -j 2 -k signoff`` in a clean clone of 7463a20, with a build folder of its own, on a machine that held no earlier build. Both levels had SIGNOFF PASS.

How it ran
----------

A first ``make -j 2 -k engine-eco`` started at 16:59 UTC in a clean clone of 8bc7df7, and was stopped in the partition's global route so that the clone could take the bench commit 18af146. ``make -j 2 -k signoff`` at 18af146 then stopped the top's branch at once::

    make: *** No rule to make target '.../build/join_partition/views/join_partition.gds', needed by 'build/join_engine/swap/6_final.gds'.

The views recipe copies the partition's GDS, but no rule named the copy, so an empty build folder could not reach the top's GDS in one invocation. 7463a20 names it as a target of the views rule. ``make -j 2 -k signoff`` started again at 17:14:21 UTC in the same clone at 7463a20. Each stage is redone when the content of its inputs changes, so it kept the partition's stages up to the clock tree from the first start and ran everything after them.

Partition
---------

The partition's route, final stage, three closure rounds and views were written by 18:44 (routed database 17:35, views 18:43). Its sign-off run (4 jobs, beside the top's flow) wrote its report at 19:05 and gave SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 308 s
    PASS  clocks       10 of 10 items passed, 635 s
    PASS  bench        15 of 15 items passed, 870 s
    PASS  coverage     4 of 4 items passed, 905 s
    PASS  power        3 of 3 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  gatesim      24 of 24 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1450 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS join_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone, which has no locked copy beside it. ``--record`` left ``runs/signoff.csv`` unchanged, so the 17 figures equal those of p24 r3: setup +2.1 ps at SS, hold +9.3 ps at FF, 24,212 synthesised and 25,783 placed cells, 53.8% utilisation, 31.82 mW, IR drop 0.68% (4.74 mV), no router or DRC marker. Mutants 90% of all and 85% of control, line and branch coverage 100%. ``gatesim`` ran the twelve runs of the new bench on the synthesised and final netlists.

Top
---

The top's flow ran from 18:44 (synthesis on the partition's new views) to the swap, whose folder was written by 21:47, with p24 r3's rebuilt views in every instance. The closure round's reroute went through the same violation counts as e19's (24,173, 3,385, 2,446, 87, 22, 18, 17, 17 and 0). The sign-off run (8 jobs) gave SIGNOFF PASS, and the IR sum passed::

    PASS  slack        63 of 63 items passed, 257 s
    PASS  bench        17 of 17 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  ir           3 of 3 items passed, 1161 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  drc          3 of 3 items passed, 3134 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS join_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    check-ir-sum: passed, at most 2.4%

``levels`` read the partition's verdict of the same make, on the same GDS and the bench of 18af146. ``--record`` left ``runs/signoff.csv`` unchanged, so the top's 18 figures equal e19's (setup +7.0 ps at SS, hold +5.3 ps at FF, worst slew 291.9 ps, IR 1.22% VDD, 1.54% VDD_JN, 1.13% VSS at 284.96 mW). The own scripts passed on the routed results of this make: utilisation, SLVT share, clock insertion and skew, flat timing, scan shift (16 top chains, 231,220 bits; 2 partition chains, 22,372 bits), four-state reset (1,419 cycles, 0 errors) and power-off (906 cycles, 0 spine flops unknown, 3 batches matched). The make ended at 22:46:18 UTC with exit code 0, 5 h 32 min after its start.
