# Hold misses left by the repair
#
# repair_timing -hold stopped 59 ps short on a scan hop from the clamp
# enable flop to a station lane register in e9 (RSZ-0064), with 766 ps of
# setup to spare: the two flops sit side by side on clock branches about
# 75 ps apart. Each load pin still short of hold gets a chain of delay cells
# of its own in front of it, where setup leaves room for them at SS.
proc mend_hold {margin rounds estimate} {
    set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
    set step 40.0
    set slow_step 150.0
    set mended 0
    for {set round 0} {$round < $rounds} {incr round} {
        set short {}
        set found {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                              -slack_max $margin] {
            lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        }
        foreach entry $found {
            lassign $entry name slack
            set pin [get_pins $name]
            if {$pin eq "" || [$pin is_top_level_port]} {
                continue
            }
            set count [expr {int(ceil(($margin - $slack) / $step))}]
            if {[get_property $pin slack_max] < $count * $slow_step + 50.0} {
                continue
            }
            lappend short [list $name $count]
        }
        if {![llength $short]} {
            break
        }
        foreach entry $short {
            lassign $entry name count
            for {set n 0} {$n < $count} {incr n} {
                set label hold_mend_[incr ::hold_mend_cells]
                insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name $label -net_name $label
            }
            incr mended
        }
        if {$round < $rounds - 1} {
            detailed_placement
            estimate_parasitics $estimate
        }
    }
    puts "hold mend: $mended pins given $::hold_mend_cells delay cells"
}
set ::hold_mend_cells 0
