# Timing view of join_engine at one corner, with the partitions by their own views

source [file dirname [info script]]/corner_libraries.tcl
read_db $::env(HANDOFF_ODB)

# Functional constraints, with the clocks undriven
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name join_engine_$corner $::env(HANDOFF_DIR)/join_engine_$corner.lib
