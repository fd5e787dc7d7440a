# Closure ECO on a routed database, for either level
#
# The routed block comes in as ECO_INPUT_ODB with its extracted SPEF. Leaf
# clock nets that span the block are split (ECO_LEAF_SPAN above 0), then
# slew, setup and hold are repaired against the extracted parasitics. Only
# the cells that this step adds, resizes or moves lose their wires, and the
# router fills them in again. The result is written as 6_1_fill.odb for the
# flow's final report.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

proc report_state {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew
}
report_state "before"

# Placement as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Leaf clock nets
#
# The global router keeps only the clock nets that drive no register on the
# clock layers (M4 and M5), so a leaf net goes on M2 and M3. The probe queue's
# and the walker's gated leaves ran up to 70 um there, and their far sinks saw
# up to 305 ps of slew at TT against 60 ps. The sinks of each such net are cut
# into tiles, and every tile gets a buffer of its own, so that the long wire
# drives buffer inputs only and moves up to the clock layers. A tree net that
# drives buffers as well as a register or a memory is treated the same way
# whatever its length, because that one sink keeps the whole net on M2 and M3.
set span_limit [expr {round($::env(ECO_LEAF_SPAN) * $dbu)}]
set tile [expr {round($::env(ECO_LEAF_TILE) * $dbu)}]
set leaf_buffer [lindex [get_lib_cells */$::env(ECO_LEAF_BUFFER)] 0]
set round $::env(ECO_ROUND)
set split 0
set inserted 0
set split_nets [expr {$::env(ECO_MODE) eq "full" && $span_limit > 0}]
foreach net [expr {$split_nets ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set sinks {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
            # The tree builder's dummy loads drive nothing and are no branch
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                incr branches
            }
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    set box [$net getTermBBox]
    if {$branches == 0 && ([llength $sinks] < 2 || [$box dx] + [$box dy] <= $span_limit)} {
        continue
    }
    set groups [dict create]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
    }
    set group_index 0
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
        set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set name "eco${round}_leaf_[$net getId]_$group_index"
        insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location \
            -buffer_name $name -net_name $name
        incr group_index
        incr inserted
    }
    incr split
}
puts "eco: $split leaf clock nets split by $inserted buffers"

# Slew, setup and hold
#
# Nets that a repair touches lose their extracted parasitics and are
# estimated from placement, which reads optimistic here, so setup is
# repaired with a margin.
if {$::env(ECO_MODE) eq "full"} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
} else {
    # A last round leaves wires alone where it can: setup is repaired by
    # cell swaps of the same footprint only, against the extracted nets.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp \
        -match_cell_footprint -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement
check_placement -verbose

# Wires of every net on a cell that is new, resized or moved
set touched [dict create]
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    incr changed
    lappend changed_insts $inst
}

# The router finds new pin access points for the cells beside a changed one,
# and stopped with DRT-1231 on a neighbour's pin whose old wire still ended
# where no access point was left (a scan enable pin, in p15's first round).
# So the nets of every cell that shares a row with a changed cell and comes
# within a micron of it are routed again as well.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[$block getDbUnitsPerMicron] * 1}]
set neighbours 0
set rerouted [dict create]
foreach inst $changed_insts {
    dict set rerouted $inst 1
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x_min x_max other
        if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach || [dict exists $rerouted $other]} {
            continue
        }
        dict set rerouted $other 1
        incr neighbours
    }
}
foreach inst [dict keys $rerouted] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved, $neighbours beside them; wires removed from [dict size $touched] nets"

global_route -end_incremental
report_state "after repair, on placement estimates for the touched nets"

# Route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
