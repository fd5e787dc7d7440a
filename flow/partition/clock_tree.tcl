# Clock tree of join_partition: root, branch and region buffers over the leaf cells
#
# Every register and memory sits four cells below the clk pin: the root, a
# branch buffer, a region buffer and a leaf cell. The leaf cells are the
# clock gate copies, the leaf buffers of the ungated registers and one leaf
# buffer for each memory. The tree builder is given none of these nets.

source [file join [file dirname [info script]] .. scripts clock_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

proc microns_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[$iterm getBlock] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Memory leaves
#
# A memory's clock pin gets a leaf buffer beside it, on the free clock. The
# nearest row can be some way off the pin, so the buffer is a large one.
set leaf_inputs {}
set memory_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set memory_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "CLOCK"} continue
        lassign [microns_of $pin] x y
        $pin disconnect
        incr memory_count
        set leaf [add_buffer $block $memory_master clock_memory_$memory_count $root_net $x $y]
        $pin connect $leaf
    }
}

# Ungated register leaves
#
# The registers on the free clock are clustered like the gated ones, and each
# cluster gets a leaf buffer at its centre. A BUFx4f is about as fast as a
# gate copy with the same registers, where a BUFx6f came 8 ps earlier.
set free_sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_memory_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend free_sinks [list $iterm $x $y]
}
set free_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set free_count 0
foreach cluster [capped_clusters $free_sinks $gate_cluster_size $gate_iterations] {
    lassign $cluster centre group
    incr free_count
    set leaf [add_buffer $block $free_master clock_leaf_$free_count $root_net \
        [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
    }
}

# Regions by leaf count
#
# Equal areas would give one region 65 leaf cells and another 4, since most
# cells sit in the band above the stores. Instead a branch's leaf cells are
# halved (halves in clock_gate_clones.tcl), so every region buffer drives
# about the same number of them. Each buffer stands at the centre of the
# leaf cells below it.
proc parts {items splits} {
    set groups [list $items]
    for {set n 0} {$n < $splits} {incr n} {
        set next {}
        foreach group $groups {
            foreach half [halves $group 8.0] {
                if {[llength $half]} {
                    lappend next $half
                }
            }
        }
        set groups $next
    }
    return $groups
}

proc branch {block masters name input leaves splits} {
    if {[llength $splits] == 0} {
        foreach leaf $leaves {
            [lindex $leaf 0] connect $input
        }
        return
    }
    set index 0
    foreach group [parts $leaves [lindex $splits 0]] {
        set point [centre_of [lmap leaf $group {lrange $leaf 1 2}]]
        set net [add_buffer $block [lindex $masters 0] ${name}_$index $input {*}$point]
        puts "clock tree: ${name}_$index [llength $group] leaf cells at [format {%.1f %.1f} {*}$point]"
        branch $block [lrange $masters 1 end] ${name}_$index $net $group [lrange $splits 1 end]
        incr index
    }
}

set leaves {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend leaves [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach leaf $leaves {
    [lindex $leaf 0] disconnect
}

# Root and branches
#
# The leaf cells below the top of the stores sit in the channels between
# them, and each channel gets a branch buffer of its own, so that no branch
# wire runs around a store. The band above the stores holds about 300 leaf
# cells and is quartered into four more branches: halved into two (p23), each
# band branch drove eight regions and came 7 to 18 ps after the channels'.
# Each branch then drives a power of two of region buffers of about 26 leaf
# cells, and every register stays four cells below the pin.
set store_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set store_top [expr {max($store_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
if {$store_top == 0.0} {
    error "clock tree: no store macros found"
}
set channel_leaves {}
set band_leaves {}
foreach leaf $leaves {
    if {[lindex $leaf 2] < $store_top} {
        lappend channel_leaves $leaf
    } else {
        lappend band_leaves $leaf
    }
}
set groups {}
foreach half [halves $band_leaves] {
    foreach quarter [halves $half] {
        if {[llength $quarter]} {
            lappend groups $quarter
        }
    }
}
set channel {}
foreach leaf [lsort -real -index 1 $channel_leaves] {
    if {[llength $channel] && [lindex $leaf 1] - [lindex $channel end 1] >= 8.0} {
        lappend groups $channel
        set channel {}
    }
    lappend channel $leaf
}
if {[llength $channel]} {
    lappend groups $channel
}

set branch_master [$db findMaster BUFx24_ASAP7_75t_SL]
set root [add_buffer $block $branch_master clock_root $root_net \
    {*}[centre_of [lmap leaf $leaves {lrange $leaf 1 2}]]]
set index 0
foreach group $groups {
    set point [centre_of [lmap leaf $group {lrange $leaf 1 2}]]
    set net [add_buffer $block $branch_master clock_branch_$index $root {*}$point]
    set levels [expr {max(0, round(log([llength $group] / 26.0) / log(2)))}]
    puts "clock tree: clock_branch_$index [llength $group] leaf cells at [format {%.1f %.1f} {*}$point], [expr {1 << $levels}] regions"
    branch $block [list $branch_master] clock_branch_$index $net $group [list $levels]
    incr index
}
puts "clock tree: $memory_count memory leaves, $free_count register leaves for [llength $free_sinks] ungated registers, [llength $leaves] leaf cells"

# Legalised and held
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}
