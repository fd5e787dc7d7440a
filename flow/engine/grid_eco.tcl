# The top's power grid built again on a routed database (GRID_ECO_ODB), with flow/engine/power_grid.tcl as it stands
#
# Run e8 was routed with 1.184 um M7 straps over the partitions, which break the deck's 640 nm width limit on M7.
# The straps now keep the left edges of the old ones and are narrower, so every new shape lies inside an old one,
# and no signal wire can meet it.
read_db $::env(GRID_ECO_ODB)
source [file join [file dirname [info script]] power_grid.tcl]
pdngen -ripup
pdngen
write_db $::env(GRID_ECO_ODB)
write_def [file rootname $::env(GRID_ECO_ODB)].def
