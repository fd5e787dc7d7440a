# After the clock tree of join_engine

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# In flow mode scan_mode is free, and its input delay reaches every clock pin
# through the select of the test clock muxes, 150 to 200 ps after clk.
# arrival_max_rise returns that data arrival. We hold scan_mode low while the
# tree is measured, so that only clk and pclk arrive, and release it before
# the repair.
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

# Register clock pins below a net, through buffers but not through clock gates
proc register_clock_pins {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
                    lappend found $iterm
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Leaf groups below a net
#
# A buffer that drives only register clock pins makes one group with them.
# A register pin on a net that also drives buffers is a group of its own,
# since a delay ahead of that net would move the leaves below it as well.
proc leaf_groups {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set buffers {}
            set registers {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend buffers $output
                    }
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend registers $iterm
                }
            }
            if {[llength $buffers]} {
                foreach iterm $registers {
                    lappend found [list $iterm [list $iterm]]
                }
                lappend next {*}$buffers
            } elseif {[llength $registers]} {
                lappend found [list [[[$net getFirstOutput] getInst] findITerm A] $registers]
            }
        }
        set frontier $next
    }
    return $found
}

# Mean late arrival at the slow corner, in ps
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Buffers in series ahead of one clock pin
#
# ORFS sources this file inside a procedure, so the count is global.
proc delay_pin {iterm count} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set n 0} {$n < $count} {incr n} {
        set name clock_delay_[incr ::delay_buffers]
        insert_buffer -buffer_cell $::env(ENGINE_CLOCK_DELAY_CELL) -load_pins [list $pin] \
            -buffer_name $name -net_name $name
    }
}
set ::delay_buffers 0

# Clock groups
#
# Each group is a pin that can be delayed and the register clock pins that it
# clocks. The partitions count with the latency of their own tree, which the
# tree builder cannot see.
#
# The spine's groups count ENGINE_SPINE_CLOCK_LEAD (ps) later than they
# are, so that they take that much less delay. Their leaf nets are routed on
# M2 and M3 but estimated here with the trunk's M6 and M7 wire, and on e14's
# extraction they came 10.7 ps later against the partition pins than this
# estimate had them (standard deviation 5.5 ps over 12,914 flops).
#
# A station's flop tree is split into its leaves. The leaves of one tree
# came out up to 100 ps apart (the west end's control flops at the die edge
# sit three levels deeper than those beside the root), and a delay at the
# tree's root keeps that spread.
set partition_latency $::env(ENGINE_PARTITION_CLOCK_LATENCY)
set spine_lead $::env(ENGINE_SPINE_CLOCK_LEAD)
set groups {}
set branches {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^clock_(flops|gates)_} $name]} {
        set input [$inst findITerm A]
        dict set branches $input {}
        if {[string match clock_flops_* $name]} {
            foreach leaf [leaf_groups [[$inst findITerm Y] getNet]] {
                lappend groups [list {*}$leaf $spine_lead]
                dict lappend branches $input [expr {[llength $groups] - 1}]
            }
        }
    } elseif {[string match ICG* [$master getName]]} {
        set sinks [register_clock_pins [[$inst findITerm GCLK] getNet]]
        if {![llength $sinks]} continue
        set input [$inst findITerm CLK]
        set offset [expr {[[[[lindex $sinks 0] getInst] getMaster] isBlock] ? $partition_latency : $spine_lead}]
        lappend groups [list $input $sinks $offset]
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {[string match clock_gates_* [$driver getName]]} {
            dict lappend branches [$driver findITerm A] [expr {[llength $groups] - 1}]
        }
    }
}

# The pclk tree
#
# In shift both trees are clocked from scan_clk through muxes that stand side
# by side, and the chains and the crossings step between pclk and engine
# flops. So the pclk flops are balanced on the engine clock's target counted
# from the muxes, which makes those steps ordinary ones in shift.
set muxes {}
foreach port {clk pclk} {
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier] && ![dict exists $muxes $port]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match AO22* $master_name]} {
                dict set muxes $port [[$iterm getInst] findITerm Y]
            } elseif {[string match BUF* $master_name]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
}
set apb_root [[dict get $muxes pclk] getNet]
set apb_loads {}
foreach iterm [$apb_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend apb_loads $iterm
    }
}
if {[llength $apb_loads] != 1} {
    error "post cts: the pclk mux drives [llength $apb_loads] pins, expected the tree's root buffer"
}
set mux_offset [expr {[mean_arrival [list [dict get $muxes clk]]] - [mean_arrival [list [dict get $muxes pclk]]]}]
lappend groups [list [lindex $apb_loads 0] [register_clock_pins $apb_root] $mux_offset]

# Balance
#
# Nothing is moved earlier: every group is delayed to the latest one. A
# branch (a station's flop tree or its gate buffer) first takes most of the
# delay that all of its groups share, then each group takes the rest in
# three rounds of whole buffers. The buffers are legalised after every
# round, because legalising a chain of 20 spread it out and made it up to
# 140 ps longer than estimated. The first rounds take only part of what is
# missing, so that no group passes the target.
proc arrivals {groups} {
    lmap group $groups {expr {[mean_arrival [lindex $group 1]] + [lindex $group 2]}}
}
set before [arrivals $groups]
set target [tcl::mathfunc::max {*}$before]
puts [format "post cts: %d groups from %.1f to %.1f ps" \
    [llength $groups] [tcl::mathfunc::min {*}$before] $target]
foreach index [lrange [lsort -real -decreasing -indices $before] 0 4] {
    set pin [lindex $groups $index 0]
    puts [format "post cts: late group %.1f ps at %s/%s, %d pins" [lindex $before $index] \
        [[$pin getInst] getName] [[$pin getMTerm] getName] [llength [lindex $groups $index 1]]]
}

# One delay buffer on the earliest group gives the step
set earliest [lsearch -exact -real $before [tcl::mathfunc::min {*}$before]]
delay_pin [lindex $groups $earliest 0] 1
set step [expr {[mean_arrival [lindex $groups $earliest 1]] + [lindex $groups $earliest 2] - [lindex $before $earliest]}]
set before [arrivals $groups]
puts [format "post cts: one %s adds %.1f ps" $::env(ENGINE_CLOCK_DELAY_CELL) $step]

dict for {input members} $branches {
    if {![llength $members]} continue
    set shared [tcl::mathfunc::min {*}[lmap index $members {expr {$target - [lindex $before $index]}}]]
    delay_pin $input [expr {int(0.7 * $shared / $step)}]
}
detailed_placement
estimate_parasitics -placement

foreach share {0.7 0.9 1.0} {
    set now [arrivals $groups]
    foreach group $groups arrival $now {
        set count [expr {int($share * ($target - $arrival) / $step + ($share == 1.0 ? 0.5 : 0.0))}]
        if {$count > 0} {
            delay_pin [lindex $group 0] $count
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
set after [arrivals $groups]
puts [format "post cts: %d delay buffers, groups now %.1f to %.1f ps" \
    $::delay_buffers [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]

# The clk reset synchroniser leads
#
# Its last stage drives the synchronous reset of every spine flop, and the far
# end of that fanout, station 2's result buffers, missed setup by 32 ps in e8.
# The stage is taken off its leaf and clocked from the point of the delay
# chain above it that arrives ENGINE_RESET_LEAD ps earlier. Its own first
# stage then gains hold, and the hold repair below covers its nearest loads.
set reset_flop ""
foreach inst [$block getInsts] {
    if {[string match {u_control/u_clk_reset.reset_out_n*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set reset_flop $inst
    }
}
if {$reset_flop eq ""} {
    error "post cts: no clk reset synchroniser found"
}
set reset_clock [$reset_flop findITerm CLK]
set reset_arrival [mean_arrival [list $reset_clock]]
set goal [expr {$reset_arrival - $::env(ENGINE_RESET_LEAD)}]
set best ""
set best_error 1e9
set net [$reset_clock getNet]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set error [expr {abs([get_property $pin arrival_max_rise] - $goal)}]
    if {$error < $best_error} {
        set best $net
        set best_error $error
    }
    set net [[[$driver getInst] findITerm A] getNet]
}
$reset_clock disconnect
$reset_clock connect $best
estimate_parasitics -placement
puts [format "post cts: clk reset synchroniser from %.1f to %.1f ps, on %s" \
    $reset_arrival [mean_arrival [list $reset_clock]] [$best getName]]

# Port delays against the built tree
unset_case_analysis [get_ports scan_mode]
set ::clock_tree_built 1
read_sdc $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners
#
# The HB delay cells, which the platform's *xp* pattern bars, fix a hold miss
# in one or two cells where BUFx2 takes four or five, so they are freed for
# the hold repair only. With BUFx2 the repair stopped at its buffer limit
# (11,447 buffers, -17 ps left).
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper -hold -max_buffer_percent 40
source [file join [file dirname [info script]] hold_mend.tcl]
mend_hold $::env(HOLD_SLACK_MARGIN) 3 -placement
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
