# Setup and clock-to-output at the stream ports, either of the routed top (HANDOFF_SIDE routed) or of its
# Liberty linked under a wrapper (HANDOFF_SIDE model), one line a port bit

set side $::env(HANDOFF_SIDE)
if {$side eq "routed"} {
  source [file dirname [info script]]/corner_libraries.tcl
  read_db $::env(HANDOFF_ODB)
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  set_propagated_clock [all_clocks]

  # write_timing_model sets derates aside and counts no uncertainty, so neither is applied here.
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
} else {
  read_liberty $::env(HANDOFF_LIBERTY)
  set cell [get_lib_cells */join_engine]
  if {[llength $cell] != 1} {
    error "readback: $::env(HANDOFF_LIBERTY) has no join_engine cell"
  }

  # Wrapper with a port for each port of the cell
  set names {}
  set declarations {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus_bit]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        lappend bits [get_name [$members next]]
      }
      $members finish
      regexp {\[(\d+)\]$} [lindex $bits 0] -> first
      regexp {\[(\d+)\]$} [lindex $bits end] -> last
      set range "\[$first:$last\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
  set wrapper $::env(HANDOFF_WORK)/readback_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module readback ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  join_engine model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper
  link_design readback
  create_clock -name clk -period 1000 [get_ports clk]
  set_load 5 [all_outputs]

  # With ideal clocks OpenSTA takes the insertion back out of the model's arcs, by its clock tree path
  # arcs, so the clock is propagated here as in the routed top.
  set_propagated_clock [all_clocks]
}

# Stream ports against clk, from and to its edge at the port
set period [get_property [get_clocks clk] period]
set inputs [get_ports -quiet -filter "direction == input" {s_axis_* m_axis_*}]
set outputs [get_ports -quiet -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# A port bit without a timed path gets no line.
set channel [open $::env(HANDOFF_FIGURES) w]
foreach {ports figure} [list $inputs setup $outputs clock_to_output] {
  foreach port $ports {
    set slack [get_property $port slack_max]
    if {[string match -nocase *inf* $slack]} continue
    puts $channel "[get_full_name $port]\t$figure\t[format %.2f [expr {$period - $slack}]]"
  }
}
close $channel
puts "readback: [llength $inputs] inputs and [llength $outputs] outputs of the $side top"
