# Faster threshold voltage for drivers of slow pins, on the routed top
#
# A driver of a net whose slowest pin is over SWAP_SLEW (ps, slow corner) is
# swapped for its SLVT twin, which has the same footprint and pins, so no
# wire changes and only the extraction and the GDS are made again.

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

set swapped 0
foreach net [get_nets -hierarchical *] {
    set slew [worst_load_slew $net]
    if {$slew <= $::env(SWAP_SLEW)} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} {
        continue
    }
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    puts "slew swap: [get_full_name $inst] $master to $twin, [format %.1f $slew] to [format %.1f [worst_load_slew $net]] ps"
    incr swapped
}
puts "slew swap: $swapped drivers swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
