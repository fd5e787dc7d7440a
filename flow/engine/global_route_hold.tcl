# After the repair on global routes of join_engine

source [file join [file dirname [info script]] hold_mend.tcl]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
global_route -start_incremental
mend_hold $::env(HOLD_SLACK_MARGIN) 1 -global_routing
detailed_placement
global_route -end_incremental
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
