# Netlists of one level, with and without supply pins, and the top's LEF abstract

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]

# Supply pins
# The top's grid has no terminals in its database, so each supply gets a pin on every strap of its highest
# layer, in this session only. The abstract and the netlist with supply pins need them.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
  set top_level 0
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        set top_level $level
        set straps {}
      }
      if {$level == $top_level} {
        lappend straps $box
      }
    }
  }
  if {[llength $straps] == 0} {
    error "netlists: supply [$net getName] has no straps for its pin"
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $straps {
    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $bpin setPlacementStatus FIRM
  puts "netlists: [$net getName] pin on [llength $straps] straps of [[[lindex $straps 0] getTechLayer] getName]"
}

# Netlists
# Taps, fill and decap have no Liberty, so they stay only in the netlist with supply pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${design}_pg.v

# Abstract
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
