# Power grid: VDD for the spine, VDD_JN for the partitions, one VSS

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "join_partition"} {
    lappend partitions [$inst getName]
  }
}

# Supplies
# The first rule that matches a pin wins, so the partitions' rail comes before the spine's.
add_global_connection -net VDD_JN -inst_pattern "^([join $partitions |])$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_JN

# Spine and channels
#
# M8 and M9 cover the whole die with all three nets at the layers' widest strap (2 um), 9 um apart for each net,
# so that every 16 um bump lands on a strap of its own net and VSS is one mesh. M5 to M7 stop at the partitions,
# where their own grid takes over. The spine's M5 straps are 5.4 um apart: at 10.8 um and 0.12 um wide they fed the
# rows along the spine's edges, full of clock buffers, through up to 10 um of thin strap, which gave most of the
# spine's drop.
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M8 -width 2.0 -spacing 1.0 -pitch 9.0 -offset 1.0 -nets {VDD VSS VDD_JN}
add_pdn_stripe -grid spine -layer M9 -width 2.0 -spacing 1.0 -pitch 9.0 -offset 1.0 -nets {VDD VSS VDD_JN}
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows, so both get an explicit cut pitch.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Partitions
#
# M7 straps cross the partition's M6 strap pins and carry VDD_JN and VSS up to the M8 mesh. They are as wide as the
# deck allows on M7 (640 nm), since all of a partition's current passes through them. The VSS straps start where
# the 1.184 um straps of run e8 did (grid_eco.tcl).
define_pdn_grid -name partition -macro -instances $partitions -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M7 -width 0.608 -spacing 1.056 -pitch 5.4 -offset 1.0 -nets {VDD_JN VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
