# Closure ECO settings of join_engine, read by engine.mk

# Round 1 on the routed top keeps the tree and every wire that it does not
# touch. The hold misses at SS sit between spine registers whose clocks
# share only the trunk, so they are mended with a margin of 5 ps.
ENGINE_ECO_ARGS := ECO_MODE=full ECO_LEAF_SPAN=0 ECO_KEEP_CLOCK_WIRES=1 ECO_KEEP_SIGNAL_WIRES=1
ENGINE_ECO_ARGS += ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=5

# The flow's extraction read the m_axis_tready paths 4.7 ps better than
# sign-off's (+3.8 against -0.9), so setup is repaired to a margin of 8 ps.
ENGINE_ECO_ARGS += ECO_SETUP_MARGIN=8

# Output ports 10% under the SDC's slew limit of 320 ps
ENGINE_ECO_ARGS += ECO_PORT_SLEW=288 ECO_PORT_BUFFER=BUFx12f_ASAP7_75t_R
ENGINE_ECO_ARGS += ECO_NEIGHBOUR_HALO=1 ECO_ROUTE_ATTEMPTS=4

# The top's run (e10) routed the clock nets of neighbouring cells again as
# well, and its sign-off met hold in every mode and corner (+4.4 ps at
# worst), so it keeps that setting.
ENGINE_ECO_ARGS += ECO_NEIGHBOUR_CLOCK_NETS=1


# After the round, drivers of nets slower than 310 ps at SS take their SLVT
# twin. On e10 that took u_egress/m_axis_tdata[154] from 330 to 312 ps.
ENGINE_SWAP_SLEW := 310
