# Closure ECO settings of join_partition, read by the top-level Makefile

# Repair margins: slew in percent, setup and hold in ps. Round 1 on p23 with
# a slew margin of 10% repaired on global-route estimates and left 8 walker
# pins at 334 ps at SS once routed, against 320. On p24 a hold margin of
# 15 ps took 349 hold buffers and 1,707 changed cells and left +0.9 ps of
# setup on global routes. With 5 ps it took 31 buffers and 242 cells and
# left +20.5 ps, and round 2 repairs hold with a margin of 10 ps.
PARTITION_ECO_ARGS := ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5

# Clock buffers beyond the last M5 strap of a VDD rail move inside it
PARTITION_ECO_ARGS += ECO_RAIL_NET=VDD

# Half the global-route room in the keep-out strips in front of the macro
# pins. Round 1 on p24 without it held 8 to 38 markers at store 2's top
# pins after 12 to 31 router iterations, and with it routed clean in 8.
PARTITION_ECO_ARGS += ECO_PIN_EDGE_ADJUSTMENT=0.5

# Four threads, as the rounds ran when they were checked, since the
# router's result depends on its thread count
PARTITION_ECO_ARGS += NUM_CORES=4

# Round 1 keeps the clock tree as built and routed. Every leaf cell of the
# tree drives at most 20 registers from the middle of its cluster, so no
# leaf is split. The parasitics are read before the constraints, so that
# the port budgets count from the routed clock arrival.
PARTITION_ECO_ARGS += ECO_LEAF_SPAN=0 ECO_KEEP_CLOCK_WIRES=1 ECO_SDC_FIRST=0

# Round 2 repairs slew, setup and hold against round 1's extraction and
# routes the signal nets again, as round 1 does. Run on p23 with every
# untouched wire kept instead, it restarted once on a pin without access
# point and ended with 212 shorts after 64 iterations, where round 1's full
# route ended with none.
#
# Nets that a repair touches are estimated from global routes. On p19 a
# rebuffered 79 um walker net, repaired 10% under the slew limit, came out
# at 354 ps at SS once routed, so slew is repaired 30% under it.
PARTITION_ECO_2_ARGS := ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10

# Round 3 keeps every wire that it does not touch and repairs setup by cell
# swaps of the same footprint only, so it works on round 2's extraction of
# the very wires that stay. On p24 round 2 left setup at -24.4 ps on the
# walker's key compare. The same round with buffering as well inserted 7
# buffers, which it estimated from placement, and ended at -27.3 ps. With
# swaps only it resized 21 cells and ended at +2.4 ps. A route that stops
# on a pin without access point is tried again, with that cell's nets
# routed afresh.
PARTITION_ECO_3_ARGS := ECO_KEEP_SIGNAL_WIRES=1 ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5
PARTITION_ECO_3_ARGS += ECO_NEIGHBOUR_HALO=1 ECO_ROUTE_ATTEMPTS=4
