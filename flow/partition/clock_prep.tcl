# Before the clock tree of join_partition

# Clock wires are estimated on M5, where the tree is routed. The platform's
# default of 51 ohm/um would build a tree for wires three times as resistive.
set_wire_rc -clock -layer M5

# Clock gates
#
# The RTL's ICGx1_ASAP7_75t_R needs 65 ps of setup on its enable at SS, and
# the gates sit on the early part of the tree, so their enable paths were the
# worst in the block. Each becomes an ICGx5_ASAP7_75t_SL, the same gate with
# the same clock pin load. Its copies drive up to 20 registers each, and as
# ICGx3 copies (p23) they came 18 ps after the ungated leaves on average and
# reached 62 ps of slew at TT against 60.
set fast_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set swapped_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $fast_gate
        incr swapped_gates
    }
}
puts "clock prep: $swapped_gates clock gates swapped to [$fast_gate getName]"

source [file join [file dirname [info script]] clock_gate_clones.tcl]

source [file join [file dirname [info script]] clock_tree.tcl]

# The tree builder gets only the net from the clk pin, which now drives the
# root alone, so it adds nothing.
set ::env(CTS_ARGS) [list -clk_nets [$root_net getName]]
