Repeater on the last slow pin of e17
====================================

e17's sign-off failed on one pin, ``g_station[1].u_station/lane_out_data[473]`` D, at 321.1 ps of slew at SS against 320 ps. Its net (``net15708``) runs 142 um along the spine from ``place15709`` at (94.7, 148.5) um to the register at (236.7, 148.5) um, with 36.8 fF of wire and 0.5 fF of pin. The driver's own output slew is 36.7 ps, so the wire sets the far end, and a larger driver of another footprint would gain little while needing a reroute all the same. The slew swap had already given the driver its SLVT twin (327.3 to 321.1 ps).

We tried a repeater with a local reroute on the routed top, ``flow/engine/slew_split.tcl`` (``make engine-slew-split``). It reads the swapped database and its SPEF, finds every net still over 310 ps at SS, puts a ``BUFx4f_ASAP7_75t_SL`` halfway between the driver and its slow loads, legalises the repeaters alone with every other cell locked, and routes the split nets, keeping every other wire and guide (``global_route -start_incremental`` and ``-end_incremental``). Runs were in a scratch folder on e17's ``swap/6_final.odb`` at 4 threads, beside the closure round at 11.

What it found
-------------

Two nets were over 310 ps, and both got a repeater::

    slew swap: net14270, 2 slow loads at 316.1 ps, repeater at 310.1 175.9
    slew swap: net15708, 1 slow loads at 321.1 ps, repeater at 166.2 148.6
    slew swap: 2 repeaters, on placement estimates for the split nets
    worst slack max 7.3
    worst slack min 1.7

Legalisation moved the two repeaters 0.3 um in all. The routing did not come out clean:

- A first version ran a fresh ``global_route``, which dropped the guides of every routed net. The detailed router computed access for 4,393 pins and stopped in its first iteration with ``DRT-1231`` at ``g_station[1].u_station/u_merge_north.u_buffer/second_data[92]$_DFF_P_/SE``, about 40 um from the nearer repeater. Keeping the guides (the incremental global route, 0 routed nets left without guides) stopped at the same pin.
- With the signal and clock nets of every cell within 5 um of that pin routed again (301 nets), the router went past it, but its first iteration took 40 minutes at 4 threads and left 928 violations. The count fell to 407, 412 and 72 in the next three iterations and stayed at 70 through the 64th, so the stage stopped at its marker check.
- All 70 markers are M1 spacing, and 70 were already reported 10% into the first attempt, before any net near the pin was touched. 54 of them lie within 20 um of the west edge, around the ``clock_delay`` cells and nets of the clock entry (x = 9.3 um and up), against the rails, the delay cells or each other. The other 16 lie between other clock nets and the rails or their neighbours, up to x = 143.4 um. Sign-off's DRC passed on the same wires of e17, so the router's view of the kept clock wires differs from the deck's. Where the difference comes from was not found.

The closure round was run again in the same session (``make``, 11 threads) after a picture target had emptied its folder. Its DEF is the same as e17's apart from the three drivers that the swap changes, so the swap stage was rebuilt from it and the signed database is e17's again.

What follows
------------

The pin stays in ``signoff/pending``. Two further ways are open: a marker check that counts only markers on nets that the stage routed, with the router's iterations bounded, or a slew margin in the closure round itself, whose detailed route takes 1 h 15 min on 11 threads. Neither was run.
