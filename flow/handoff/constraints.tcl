# Constraints of one level in one mode (HANDOFF_MODE), as sign-off reads them at the slow corner

set ::env(CHECK_CORNER) slow
source [file dirname [info script]]/../checks/liberty.tcl
if {[info exists ::env(HANDOFF_PARTITION_LIB_DIR)]} {
  read_liberty $::env(HANDOFF_PARTITION_LIB_DIR)/join_partition_slow.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUT)
