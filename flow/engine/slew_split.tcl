# Repeaters on nets still slow after the slew swap, with a local reroute
#
# It reads the swapped database. A net still over SWAP_SLEW gets a repeater
# halfway to its slow loads, and only the split nets are routed again,
# keeping every other wire and guide. It is not part of the signed chain.
# The run in the record also tried the SLVT swap first, which found nothing
# left to swap. On e17 the router spent 40 minutes on its first iteration
# at 4 threads and ended with 70 M1 spacing markers at kept clock wires,
# most of them at the clock entry, which it already reports on the input,
# so the stage stopped at its marker check (runs/slew_split.rst).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWAP_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SWAP_INPUT_SPEF)
}
read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]

proc worst_load_slew {net} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Nets still slow
#
# On e17, net15708 ran 142 um from place15709 to a station register, and
# its far end read 321.1 ps with the driver already on SLVT.
# Its own slew was 37 ps, so the wire sets the slew and a larger driver
# would not help.
set slow_nets {}
foreach net [get_nets -hierarchical *] {
    if {[worst_load_slew $net] > $::env(SWAP_SLEW)
        && [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 1} {
        lappend slow_nets $net
    }
}
if {[llength $slow_nets] == 0} {
    puts "slew swap: no net left over $::env(SWAP_SLEW) ps"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

# The resizer legalises a new buffer through the detailed placer, which must
# have seen the rows. The placement is legal, so nothing moves here.
detailed_placement

# Every other net keeps its wires and its guides. A fresh global route
# drops the guides of routed nets, and the detailed router then stopped on
# e17 with DRT-1231 at a scan flop's SE pin far from both repeaters.
global_route -start_incremental

# One repeater for each net, halfway from the driver to its slow loads
set repeater [lindex [get_lib_cells */BUFx4f_ASAP7_75t_SL] 0]
set split_nets {}
set repeaters {}
set index 0
foreach net $slow_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] > $::env(SWAP_SLEW)} {
            lappend loads $pin
            set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    puts "slew swap: [get_full_name $net], [llength $loads] slow loads at\
        [format %.1f [worst_load_slew $net]] ps, repeater at [format {%.1f %.1f} $x $y]"
    insert_buffer -buffer_cell $repeater -load_pins $loads -location [list $x $y] \
        -buffer_name slew_split_$index -net_name slew_split_$index

    # The resizer appends a number to both names
    set new_net [get_nets -of_objects [lindex $loads 0]]
    set new_driver [get_pins -of_objects $new_net -filter "direction == output"]
    lappend repeaters [sta::sta_to_db_inst [get_cells -of_objects $new_driver]]
    lappend split_nets [sta::sta_to_db_net $net] [sta::sta_to_db_net $new_net]
    incr index
}

# Only the repeaters may move in legalisation
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the split nets alone
foreach net $split_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SWAP_INPUT_SPEF)
}
puts "slew swap: [llength $repeaters] repeaters, on placement estimates for the split nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -end_incremental -verbose
set unguided 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
        incr unguided
    }
}
puts "slew swap: $unguided signal nets without guides"

set route_args [list -output_drc $::env(REPORTS_DIR)/slew_split_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# A rerouted net whose pin has no access point among the kept wires stops
# the router (DRT-1231). The nets of every cell within 5 um of that pin then
# lose their wires too, and the router starts over.
set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend to_route $net
    }
}
set halo [expr {5 * $dbu}]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    set pin_name ""
    if {[string match *DRT-1231* $message]} {
        set log [open $::env(LOG_DIR)/slew_swap.log]
        foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
            set pin_name $name
        }
        close $log
    }
    if {$attempt >= 8 || $pin_name eq ""} {
        error $message
    }
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
        error "slew swap: no instance for $pin_name"
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $halo}]
    set y_min [expr {[$box yMin] - $halo}]
    set x_max [expr {[$box xMax] + $halo}]
    set y_max [expr {[$box yMax] + $halo}]
    foreach net $to_route {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set cleared 0
    foreach neighbour [$block getInsts] {
        set box [$neighbour getBBox]
        if {[[$neighbour getMaster] isBlock] || [$box xMax] < $x_min || [$box xMin] > $x_max
            || [$box yMax] < $y_min || [$box yMin] > $y_max} {
            continue
        }
        foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend to_route $net
                incr cleared
            }
        }
    }
    puts "slew swap: route attempt $attempt stopped at $pin_name, $cleared nets around it are routed again"
}
if {![design_is_routed]} {
    error "slew swap: nets left unrouted"
}

# The router ends without an error when markers are left
set report [open $::env(REPORTS_DIR)/slew_split_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers > 0} {
    error "slew swap: $markers router markers left, listed in slew_split_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
