# Register copies stay apart
#
# Some spine registers are loaded with equal values: the 16 tkeep bits of a
# result record and the marker bits of a merge buffer's two entries.
# Synthesis kept one flop for each such group, and a netlist started from an
# arbitrary state then no longer matched the RTL register for register.
# These registers are split into one kept flop a bit, so that no later pass
# merges a bit with an equal neighbour. Their wires are kept too, so that
# each flop is still named after its register.
yosys proc
yosys select -set copies w:*m_axis_tkeep w:*head_data w:*second_data %u %u %ci:+\$dff\[Q\] t:\$dff %i
yosys setattr -set keep 1 @copies %co:+\[Q\] w:* %i
yosys techmap -map [file join [file dirname [info script]] split_registers.v] @copies

# Dispatch credit counters
#
# The credit array is read as a memory. It is mapped to one register a
# partition here, because synthesis would otherwise join its constant-address
# write ports into two wide words and name the flops after those words.
yosys memory_collect
yosys memory_map

# Merge buffers
#
# In the last station the partition field of every record is a constant, and
# opt_dff replaces a flop with a constant input by that constant, kept or not.
# The buffers keep their own hierarchy, so that this field stays a port there.
yosys setattr -mod -set keep_hierarchy 1 lane_buffer\$*.u_merge_*

# Stream reset synchroniser
#
# The stream handshake flops have a reset synchroniser of their own beside the
# main one on clk, with the same input, and opt_merge joins equal flops even when
# they are kept. It keeps its own hierarchy, so that the two stay apart and those
# flops stay off the main reset tree.
yosys setattr -mod -set keep_hierarchy 1 reset_sync\$*.u_port_reset
