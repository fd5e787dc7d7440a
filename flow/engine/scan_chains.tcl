# Scan chains of join_engine, stitched by location after global placement
#
# The RTL wires scan_in[j] straight to chain j % 2 of partition j / 2, and
# that chain's clamped output straight to scan_out[j]. Here a segment of
# spine flops is cut in behind the clamp, so that every chain ends on a spine
# flop. A partition chain ends on a flop that reset does not set, and its
# value would otherwise reach scan_out unknown in functional mode.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions 8
set chains [expr {2 * $partitions}]

# Root of a clock pin's tree, through clock gates and buffers
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return [[lindex $ports 0] getName]
            }
            return [$net getName]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

# The port that drives a net, through buffers
proc driving_port {net} {
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The output port that a net reaches, through buffers and the station's clamp
proc reached_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL"} {
                    set next [$output getNet]
                    break
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Serpentine through upright strips, west to east
proc strip_order {flops strip} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [expr {[lindex $flop 1] / $strip}] [lindex $flop 2] $flop]
    }
    set ordered {}
    set northward 1
    foreach column [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
        set members [lsearch -all -inline -integer -index 0 $keyed $column]
        if {$northward} {
            set members [lsort -integer -index 1 $members]
        } else {
            set members [lsort -integer -decreasing -index 1 $members]
        }
        foreach member $members {
            lappend ordered [lindex $member 2]
        }
        set northward [expr {!$northward}]
    }
    return $ordered
}

# Equal pieces of a list of flops, by x (index 1) or y (index 2)
proc cut {flops pieces index} {
    set flops [lsort -integer -index $index $flops]
    set result {}
    set total [llength $flops]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set first [expr {$piece * $total / $pieces}]
        set last [expr {($piece + 1) * $total / $pieces - 1}]
        lappend result [lrange $flops $first $last]
    }
    return $result
}

# Spine scan flops and their clocks
set flops {}
set domains {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set root [clock_root $clock]
    set falling [string match SDFL* $master_name]
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $root $falling [$clock getName]]
    dict incr domains $root
}
if {[llength $flops] < $chains} {
    error "scan chains: [llength $flops] scan flops found"
}
set main_root ""
dict for {root count} $domains {
    if {$main_root eq "" || $count > [dict get $domains $main_root]} {
        set main_root $root
    }
    puts "scan chains: $count flops clocked from $root"
}

# Segments
#
# The flops are cut into four groups by x, one for each column of
# partitions, and each group into a south and a north half by y. Each half
# is cut by x again into the segments for the partition's chains 0 and 1,
# so every segment holds the same number of flops to within one before the
# move below.
set segments [dict create]
set column 0
foreach group [cut $flops 4 1] {
    set row 0
    foreach half [cut $group 2 2] {
        set partition [expr {$column + 4 * $row}]
        set chain_in_partition 0
        foreach segment [cut $half 2 1] {
            dict set segments [expr {2 * $partition + $chain_in_partition}] $segment
            incr chain_in_partition
        }
        incr row
    }
    incr column
}

# Every chain ends on a flop that the reset sets (see below), so a segment
# without one takes the nearest such flop from a segment that has several.
# Synthesis names a register with a synchronous reset $_SDFF*.
proc reset_flop {flop} {
    return [string match {*$_SDFF*} [[lindex $flop 0] getName]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [dict get $segments $chain]
    if {[llength [lmap flop $members {expr {[reset_flop $flop] ? $flop : [continue]}}]] > 0} {
        continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    set best ""
    dict for {donor donor_members} $segments {
        set candidates [lmap flop $donor_members {expr {[reset_flop $flop] ? $flop : [continue]}}]
        if {[llength $candidates] < 2} {
            continue
        }
        foreach flop $candidates {
            set distance [expr {abs([lindex $flop 1] - $centre_x) + abs([lindex $flop 2] - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $donor $flop]
            }
        }
    }
    if {$best eq ""} {
        error "scan chains: chain $chain has no flop with a reset, and no other segment can give one"
    }
    lassign $best distance donor flop
    set donor_members [dict get $segments $donor]
    set index [lsearch -exact $donor_members $flop]
    dict set segments $donor [lreplace $donor_members $index $index]
    dict lappend segments $chain $flop
    puts "scan chains: chain $chain takes [[lindex $flop 0] getName] from chain $donor, [expr {$distance / $dbu}] um from its centre"
}

# Order within a segment
#
# Flops of other clocks than the engine clock, and falling-edge flops, lead
# their segment as runs of their own. In shift every clock is scan_clk, and
# the pclk tree is balanced on the engine clock from the test muxes on, so
# the one step from such a run into the engine clock's flops is an ordinary
# one and needs no lockup latch. The engine clock's flops follow in one run
# for each clock gate, west to east, because flops behind one gate share a
# subtree and so need no hold buffers between them.
set strip [expr {round(5.4 * $dbu)}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set partition [expr {$chain / 2}]
    set chain_in_partition [expr {$chain % 2}]
    set runs [dict create]
    foreach flop [dict get $segments $chain] {
        set rank [expr {[lindex $flop 4] ? 0 : ([lindex $flop 3] eq $main_root ? 2 : 1)}]
        dict lappend runs [list $rank [lindex $flop 3] [lindex $flop 4] [lindex $flop 5]] $flop
    }
    set keyed {}
    dict for {key members} $runs {
        set centre [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
        lappend keyed [list [lindex $key 0] $centre $key]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[strip_order [dict get $runs [lindex $item 2]] $strip]
    }

    # The chain ends on a flop that the reset sets, so that scan_out is known
    # in functional mode from the first reset on
    set reset_index -1
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        if {[reset_flop [lindex $ordered $index]]} {
            set reset_index $index
            break
        }
    }
    if {$reset_index < 0} {
        error "scan chains: chain $chain has no flop with a reset"
    }
    set ordered [concat [lreplace $ordered $reset_index $reset_index] [list [lindex $ordered $reset_index]]]

    # The partition's pins and the ports at the chain's ends
    set partition_inst [$block findInst u_partition_$partition]
    set scan_in [driving_port [[$partition_inst findITerm "scan_in\[$chain_in_partition\]"] getNet]]
    if {$scan_in ne "scan_in\[$chain\]"} {
        error "scan chains: u_partition_$partition scan_in\[$chain_in_partition\] is driven from '$scan_in', not scan_in\[$chain\]"
    }
    set scan_out [reached_port [[$partition_inst findITerm "scan_out\[$chain_in_partition\]"] getNet]]
    if {$scan_out ne "scan_out\[$chain\]"} {
        error "scan chains: u_partition_$partition scan_out\[$chain_in_partition\] reaches '$scan_out', not scan_out\[$chain\]"
    }

    # The clamp's net now feeds the segment, and the port buffer that the
    # placer put in takes its last flop
    set port_net [[$block findBTerm $scan_out] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength [$port_net getITerms]] != 1} {
        error "scan chains: $scan_out has no port buffer of its own"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set previous [$buffer_input getNet]
    $buffer_input disconnect

    puts $chain_file "chain $chain $scan_in $scan_out"
    puts $chain_file "@u_partition_$partition $chain_in_partition"
    foreach flop $ordered {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $chain_file [string map {\\ {}} [$inst getName]]
    }
    $buffer_input connect $previous

    set others [llength [lsearch -all -inline -not -integer -index 0 $keyed 2]]
    puts "scan chains: chain $chain has [llength $ordered] spine flops in [llength $keyed] runs ($others of other clocks or edges) behind u_partition_$partition chain $chain_in_partition, out on $scan_out"
}
close $chain_file
