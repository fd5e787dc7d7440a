# Closure ECO on a routed database, for either level
#
# The routed block comes in as ECO_INPUT_ODB with its extracted SPEF. Leaf
# clock nets that span the block are split (ECO_LEAF_SPAN above 0), then
# slew, setup and hold are repaired against the extracted parasitics. The
# global routes of the changed nets are redone, and the detailed router then
# routes every signal net again from its guide. The result is written as
# 6_1_fill.odb for the flow's final report.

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

# The resizer legalises each buffer it inserts through the detailed placer,
# which must have seen the rows first: without this, insert_buffer stopped
# with a floating-point exception once the nets carried global-route
# estimates. The placement is legal, so nothing moves.
detailed_placement
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Every signal net is routed again, from a global route made afresh, since
# routing only the touched nets stopped twice on p15 with DRT-1231 (no
# access point) on pins of cells that had not moved, beside ones that had.
# The old wires go first: with them in place, the repair's incremental
# global routes stopped with GRT-0232 (congestion too high). With
# ECO_KEEP_CLOCK_WIRES, clock nets keep theirs unless the repair touches
# them: round 1 on p15, which routed the tree again as well, came out of
# sign-off 20 ps short of hold at FF where it had repaired to +10 ps.
set keep_clock [expr {[env_var_exists_and_non_empty ECO_KEEP_CLOCK_WIRES] && $::env(ECO_KEEP_CLOCK_WIRES)}]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ($keep_clock && [$net getSigType] eq "CLOCK")} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires removed from $destroyed nets"

# Nets keep their extracted parasitics until a repair touches them, and a
# touched net is then estimated from its global route. Without an estimate
# the repair fell back on wire-load models (EST-0027) and read p15 as met by
# 26.5 ps. Placement estimates were no better: on p15 as routed they read
# +18.1 ps against -48.1 extracted, since they miss the detours around the
# stores, and global routes read -32.1 ps.
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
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

# Clock buffers on rail ends
#
# Rows in the channels between macros end short of the next M5 strap, so
# their rails are fed from one side only. p15's worst IR drop (0.819%) sat
# on a leaf clock buffer 3 um out on such an end, where the rows above and
# below read a tenth of it. A clock buffer beyond the last strap of its
# rail moves along its row to just inside that strap.
if {[env_var_exists_and_non_empty ECO_RAIL_NET]} {
    set straps {}
    set rails {}
    foreach swire [[$block findNet $::env(ECO_RAIL_NET)] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            switch [[$box getTechLayer] getName] {
                M5 { lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]] }
                M1 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
            }
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach rail $rails {
            lassign $rail rail_min rail_max rail_y
            if {$rail_y < [$box yMin] || $rail_y > [$box yMax] || [$box xMax] < $rail_min || [$box xMin] > $rail_max} {
                continue
            }
            set crossings [lsort -integer [lmap strap $straps {
                lassign $strap x y_min y_max
                if {$x < $rail_min || $x > $rail_max || $rail_y < $y_min || $rail_y > $y_max} continue
                set x
            }]]
            if {[llength $crossings] == 0} {
                continue
            }
            set first [lindex $crossings 0]
            set last [lindex $crossings end]
            if {[$box xMax] < $first} {
                $inst setLocation [expr {$first - [$box getDX] / 2}] [$box yMin]
            } elseif {[$box xMin] > $last} {
                $inst setLocation [expr {$last - [$box getDX] / 2}] [$box yMin]
            } else {
                continue
            }
            incr moved
            break
        }
    }
    puts "eco: $moved clock buffers moved off rail ends"
}

# Slew, setup and hold
#
# A touched net's global-route estimate read 16 ps optimistic on p15's
# worst path, so setup is repaired with a margin.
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

# Cells that are new, resized or moved
set changed 0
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
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $changed cells new, resized or moved"

global_route -end_incremental
report_state "after repair, on global-route estimates for the touched nets"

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
