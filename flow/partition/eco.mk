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

# Rounds 1 and 2 read the constraints before the parasitics, as run
PARTITION_ECO_ARGS += ECO_SDC_FIRST=1

# Round 2 repairs against round 1's extraction, with no leaf split, and
# keeps the clock tree's wires. Round 1 rerouted the tree and came out
# 20 ps short of hold at FF where it had repaired to +10 ps.
PARTITION_ECO_2_ARGS := ECO_LEAF_SPAN=0 ECO_KEEP_CLOCK_WIRES=1 ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=20

# Round 3 mends what p17's sign-off found and keeps every other wire: the
# leaf whose walker registers saw the slew of a directory memory's clock
# pins, the two late leaves that set the block's clock spread, and the slew
# of a few long signal nets. Repairs start only below zero slack, so that no
# path that met is routed again.
PARTITION_ECO_3_ARGS := ECO_LEAF_SPAN=0 ECO_KEEP_CLOCK_WIRES=1 ECO_KEEP_SIGNAL_WIRES=1 ECO_MEMORY_LEAF_SLEW=80
PARTITION_ECO_3_ARGS += ECO_LATE_CLOCK_MARGIN=5 ECO_SDC_FIRST=0
PARTITION_ECO_3_ARGS += ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 ECO_NEIGHBOUR_HALO=1 ECO_ROUTE_ATTEMPTS=4

# New nets are estimated from placement here. Repaired 10% under the slew
# limit, a rebuffered 79 um walker net still came out at 354 ps at SS once
# routed, so slew is repaired 30% under it.
PARTITION_ECO_3_ARGS += ECO_SLEW_MARGIN=30

# Round 4 repairs setup on round 3's result, which misses it by 24.5 ps at SS
# on the walker's read-address paths into store 1 (p19).
PARTITION_ECO_4_ARGS := ECO_LEAF_SPAN=0 ECO_KEEP_CLOCK_WIRES=1 ECO_KEEP_SIGNAL_WIRES=1 ECO_SDC_FIRST=0
PARTITION_ECO_4_ARGS += ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_NEIGHBOUR_HALO=1 ECO_ROUTE_ATTEMPTS=4
