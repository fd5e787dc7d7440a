# join_engine constraints in ps and fF, for the modes func, off and shift (SIGNOFF_MODE)
#
# The flow runs with no SIGNOFF_MODE. It then leaves scan_mode and scan_en
# free and times clk, pclk and scan_clk together, so that the repair after
# the tree fixes hold on the shift paths along with the functional ones.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func off shift}} {
  error "join_engine.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]
set flow [expr {$mode eq "flow"}]

# Clocks
if {$flow} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set engine_clock clk
  set apb_clock pclk
  # The test muxes pass scan_clk only while scan_mode is high, and clk or pclk only while it is low, so no path runs
  # between scan_clk and the other two.
  set_clock_groups -logically_exclusive -group {clk pclk} -group {scan_clk}
} elseif {$shift} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set engine_clock scan_clk
  set apb_clock scan_clk
  set idle_clocks {clk pclk}
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set engine_clock clk
  set apb_clock pclk
  set idle_clocks {scan_clk}
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
if {!$flow} {
  # The test clock muxes at the clk and pclk roots follow scan_mode, which is high only in shift.
  set_case_analysis $shift [get_ports scan_mode]
  # The clocks that the test muxes leave unselected are held low by the board or the tester.
  set_case_analysis 0 [get_ports $idle_clocks]
  # scan_en is high through a whole shift and low in the functional modes.
  set_case_analysis $shift [get_ports scan_en]
}

# Partitions off
if {$mode eq "off"} {
  # VDD_JN is down, so every partition clock is stopped at its gate.
  set_case_analysis 0 [get_pins u_partition_*/clk]

  # Every clamp is closed, so the clamped copy of each partition output is constant. The clamp gates are the first
  # gates behind the partition outputs, buffers aside, and their other input is the clamp enable.
  set closes_low {}
  set closes_high {}
  set frontier [get_pins -of_objects [get_cells u_partition_*] -filter "direction == output"]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set gate [get_cells -of_objects $load]
        set inputs [get_pins -of_objects $gate -filter "direction == input"]
        if {[llength $inputs] == 1} {
          lappend next {*}[get_pins -of_objects $gate -filter "direction == output"]
          continue
        }
        foreach pin $inputs {
          if {[get_full_name $pin] eq [get_full_name $load]} continue
          if {[string match OR* [get_property $gate ref_name]]} {
            lappend closes_high $pin
          } else {
            lappend closes_low $pin
          }
        }
      }
    }
    set frontier $next
  }
  # The enables of the AND clamps are low while the clamps are closed.
  set_case_analysis 0 $closes_low
  if {[llength $closes_high]} {
    # The enables of the OR clamps, on outputs asserted low, are high while the clamps are closed.
    set_case_analysis 1 $closes_high
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The library's slew limit, also at the partitions' input pins, whose views carry none. Without it the repair left
# 600 um scan wires to the far partitions on one buffer, with 1.95 ns of slew at the pin.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {[llength $memories]} {
  # The memories have only a typical view and appear only in a flat run of both levels. They get 10%.
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set engine_arrival [at_mean_arrival $engine_clock]
set apb_arrival [at_mean_arrival $apb_clock]

# Input stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast}]
set_input_delay {*}$engine_arrival -max 450 $stream_in
set_input_delay {*}$engine_arrival -min 0 $stream_in
set_output_delay {*}$engine_arrival -max 450 [get_ports s_axis_tready]
set_output_delay {*}$engine_arrival -min 0 [get_ports s_axis_tready]

# Output stream
set stream_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast}]
set_output_delay {*}$engine_arrival -max 500 $stream_out
set_output_delay {*}$engine_arrival -min 0 $stream_out
set_input_delay {*}$engine_arrival -max 500 [get_ports m_axis_tready]
set_input_delay {*}$engine_arrival -min 0 [get_ports m_axis_tready]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4000 $apb_in
set_input_delay {*}$apb_arrival -min 0 $apb_in
set_output_delay {*}$apb_arrival -max 4000 $apb_out
set_output_delay {*}$apb_arrival -min 0 $apb_out

# Scan chains
if {$shift || $flow} {
  set scan_arrival [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_arrival -max 2000 [get_ports scan_in*]
  set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
  set_output_delay {*}$scan_arrival -max 2000 [get_ports scan_out*]
  set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]
}
if {$flow} {
  # scan_en changes only between shift and capture, a scan_clk period apart.
  set_input_delay {*}$scan_arrival -max 2000 [get_ports scan_en]
  set_input_delay {*}$scan_arrival -min 0 [get_ports scan_en]
  # scan_mode is set before a test starts and held through it.
  set_input_delay {*}$scan_arrival 0 [get_ports scan_mode]
}
if {!$shift && !$flow} {
  # Outside shift scan_in reaches only shift-data pins that scan_en keeps deselected, so its wires keep a bound.
  # In func it has no budget and counts from the registers' mean clk arrival, and the bound counts the capture
  # clock's latency too: counted from the port without it, the mean arrival of about 700 ps alone would break it.
  if {$mode eq "off"} {
    # In off the partitions' clocks are stopped, so nothing times scan_in, and it keeps the input stream's budget.
    set_input_delay {*}$engine_arrival -max 450 [get_ports scan_in*]
    set_input_delay {*}$engine_arrival -min 0 [get_ports scan_in*]
  } else {
    set_input_delay {*}$engine_arrival 0 [get_ports scan_in*]
  }
  set_max_delay 1000 -from [get_ports scan_in*]
  set_output_delay {*}$engine_arrival 0 [get_ports scan_out*]
  # Outside shift nothing samples scan_out, so its wires keep a bound instead of a clk budget.
  set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
}

# Resets and regulator
set_input_delay -clock $engine_clock 0 [get_ports {rst_n pwr_good}]
set_input_delay -clock $apb_clock 0 [get_ports presetn]
set_output_delay -clock $engine_clock 0 [get_ports pwr_req]
# rst_n, presetn and pwr_good are asynchronous and land on synchronisers, so only their wires are bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn pwr_good}]
# The synchronisers take care of hold on the asynchronous inputs.
set_false_path -hold -from [get_ports {rst_n presetn pwr_good}]
# The board regulator samples pwr_req asynchronously, so only its wire is bounded.
set_max_delay 1000 -ignore_clock_latency -to [get_ports pwr_req]
# The regulator has no hold window.
set_false_path -hold -to [get_ports pwr_req]

# Crossings between clk and pclk
if {!$shift} {
  # The crossings use two-flop synchronisers, a toggle handshake and held data, so only their wires are bounded.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # The same holds from pclk to clk.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # The synchronisers take care of hold across the crossings.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # The same holds from pclk to clk.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
