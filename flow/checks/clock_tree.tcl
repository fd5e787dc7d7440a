# Insertion delay and skew of one clock over every register clock pin of both levels, at one corner
#
# CHECK_CLOCK_NAME selects the clock (clk by default). The specification limits clk only, so for pclk and
# scan_clk the script reports the figures and judges none.

source [file dirname [info script]]/flat_design.tcl

set clock_name clk
if {[info exists ::env(CHECK_CLOCK_NAME)]} {
  set clock_name $::env(CHECK_CLOCK_NAME)
}
if {[get_clocks -quiet $clock_name] eq ""} {
  error "no clock $clock_name in $::env(CHECK_MODE) mode"
}
set judged [expr {$clock_name eq "clk"}]

set latency_limit 600.0
set skew_limit 100.0
set memories {fakeram_256x128 fakeregfile_128x64}

# Clock sinks
# all_registers leaves out the directory macros' write clock, so the memories add their clock pins themselves.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach memory $memories {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $memory" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Latency of each sink of the clock
# A pin's latency is taken midway between its early and late arrival, as the port budgets take it, so the 5%
# derates do not count as skew. Insertion delay is the late arrival.
set partitions [lmap partition [get_cells -filter "ref_name == join_partition" *] {get_full_name $partition}]
set latencies {}
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clock_name ni $clocks} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no $clock_name arrival at [get_full_name $pin]"
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $memories} {
    set group "memory clock pins"
  } elseif {[lindex [split $name /] 0] in $partitions} {
    set group "partition registers"
  } else {
    set group "spine registers"
  }
  lappend latencies [list $name $group [expr {($early + $late) / 2.0}] $late]
}
if {[llength $latencies] == 0} {
  error "$clock_name reaches no register"
}

# Report by group
set summary [open $::env(CHECK_SUMMARY) w]
proc line {text} {
  global summary
  puts $text
  puts $summary $text
}
line "$clock_name sinks at $::env(CHECK_CORNER), $::env(CHECK_MODE) mode, $::env(CHECK_CLOCKS) clocks"
line [format "%-22s %6s %10s %10s %10s" group pins "min (ps)" "max (ps)" "late (ps)"]
foreach group {"spine registers" "memory clock pins" "partition registers" all} {
  set members [expr {$group eq "all" ? $latencies : [lsearch -all -inline -index 1 -exact $latencies $group]}]
  if {[llength $members] == 0} {
    line [format "%-22s %6d" $group 0]
    continue
  }
  set middles [lmap entry $members {lindex $entry 2}]
  set lates [lmap entry $members {lindex $entry 3}]
  line [format "%-22s %6d %10.1f %10.1f %10.1f" $group [llength $members] [tcl::mathfunc::min {*}$middles] \
    [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]]
}

set ranked [lsort -real -index 2 $latencies]
set earliest [lindex $ranked 0]
set latest [lindex $ranked end]
set insertion [tcl::mathfunc::max {*}[lmap entry $latencies {lindex $entry 3}]]
set skew [expr {[lindex $latest 2] - [lindex $earliest 2]}]
line [format "earliest %.1f ps at %s" [lindex $earliest 2] [lindex $earliest 0]]
line [format "latest %.1f ps at %s" [lindex $latest 2] [lindex $latest 0]]
if {!$judged} {
  line [format "insertion delay %.1f ps, skew %.1f ps (no limit in the specification)" $insertion $skew]
  close $summary
  puts "check-clock: $clock_name reported"
  exit 0
}
line [format "insertion delay %.1f ps (at most %.0f), skew %.1f ps (at most %.0f)" $insertion $latency_limit \
  $skew $skew_limit]

set failures 0
if {$insertion > $latency_limit} {
  line [format "FAIL: insertion delay %.1f ps is over %.0f ps" $insertion $latency_limit]
  incr failures
}
if {$skew > $skew_limit} {
  line [format "FAIL: skew %.1f ps is over %.0f ps" $skew $skew_limit]
  incr failures
}
close $summary
if {$failures > 0} {
  puts "check-clock: FAILED ($failures)"
  exit 1
}
puts "check-clock: passed"
