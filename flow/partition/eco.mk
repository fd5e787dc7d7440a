# Closure ECO settings of join_partition, read by the top-level Makefile

# Leaf clock nets longer than 30 um (sinks and driver, half perimeter) are cut
# into 15 um tiles, each with a buffer of its own.
PARTITION_ECO_ARGS := ECO_LEAF_SPAN=30 ECO_LEAF_TILE=15 ECO_LEAF_BUFFER=BUFx4f_ASAP7_75t_L

# Clock buffers beyond the last M5 strap of a VDD rail move inside it
PARTITION_ECO_ARGS += ECO_RAIL_NET=VDD

# Repair margins: slew in percent, setup and hold in ps
PARTITION_ECO_ARGS += ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=10

# Six threads, beside a top run of eight on this 15-core machine
PARTITION_ECO_ARGS += NUM_CORES=6

# Round 2 repairs against round 1's extraction, with no leaf split, and
# keeps the clock tree's wires. Round 1 rerouted the tree and came out
# 20 ps short of hold at FF where it had repaired to +10 ps.
PARTITION_ECO_2_ARGS := ECO_LEAF_SPAN=0 ECO_KEEP_CLOCK_WIRES=1 ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=20
