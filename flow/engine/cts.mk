# Clock tree settings of join_engine

export PRE_CTS_TCL  = $(ENGINE_ROOT)/flow/engine/clock_tree.tcl
export POST_CTS_TCL = $(ENGINE_ROOT)/flow/engine/post_cts.tcl

# Leaf trees
#
# clock_tree.tcl builds the trunk, the H-tree and the taps itself and adds
# -clk_nets to these arguments, so the builder only makes the leaf trees.
# Clusters of 20 flops within 30 um kept the spread inside one station's
# tree to 34 ps, where 40 flops within 80 um gave 55 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Leaf delays
#
# A partition's clock pin must lead the spine's flops by the depth of the
# partition's own tree. The partition's views come with that depth, its mean
# late clk arrival at SS (ENGINE_PARTITION_CLOCK_LATENCY, from
# clock_latency_ps). The delay buffers are SLVT like the trunk and the leaf
# trees: with LVT ones, groups balanced at SS spread by 47 ps at FF.
export ENGINE_CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_SL
export ENGINE_SPINE_CLOCK_LEAD        = 10

# Repair after the tree
#
# The stock repair after the tree runs before the port delays are measured
# against it, so post_cts.tcl repairs instead. The flow has unset SDC_FILE by
# then, so the path goes under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_FLOW_SDC        = $(ENGINE_ROOT)/flow/sdc/join_engine.sdc

# Hold margin against the routed extraction
#
# e8 was repaired to +10 ps of hold on global routes and read -10.8 ps at FF
# once extracted. A hold margin of 20 ps (e9's first tries, with 30 ps and
# then no setup margin) left the ingress lane registers' input paths 60 to
# 90 ps short after the tree, with no room left for delay at SS, so the
# margins stay at e8's.
# The reset synchroniser's long fanout gets its time from the clock instead
# (post_cts.tcl).
export HOLD_SLACK_MARGIN      = 10
export ENGINE_RESET_LEAD      = 60

# Clock branches on M6 and M7
export PRE_GLOBAL_ROUTE_TCL   = $(ENGINE_ROOT)/flow/engine/route_layers.tcl

# Hold misses that the repair on global routes leaves
export POST_GLOBAL_ROUTE_TCL  = $(ENGINE_ROOT)/flow/engine/global_route_hold.tcl
