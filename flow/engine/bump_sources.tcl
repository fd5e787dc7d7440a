# Bump feed points for sign-off's [power] sources, printed as TOML from a database with the grid in it
#
# The bumps sit on a 50 um grid centred on the die and on the spine's centre line, in seven rows. The spine row
# carries VDD and the rows 50, 100 and 150 um either side carry VDD_JN, with VSS on every other bump in a
# checkerboard. A 16 um pad lands on each M9 strap of its net under it, and each such strap gets a feed point every
# 2 um along the pad.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0
set pad 16.0

set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "join_partition"} continue
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set half_columns [expr {int(([$die dx] / double($dbu) / 2.0 - $pad / 2.0) / $bump_pitch)}]

# Centre x of every M9 strap, by net
foreach net {VDD VDD_JN VSS} {
  set straps($net) {}
  if {[$block findNet $net] eq "NULL"} {
    utl::error FLW 11 "no net $net, so the database has no power grid yet"
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

foreach net {VDD VDD_JN VSS} {
  set points($net) {}
}
for {set row -3} {$row <= 3} {incr row} {
  set y [expr {$centre_y + $row * $bump_pitch}]
  for {set column -$half_columns} {$column <= $half_columns} {incr column} {
    set x [expr {$centre_x + $column * $bump_pitch}]
    if {($row + $column) % 2 != 0} {
      set net VSS
    } elseif {$row == 0} {
      set net VDD
    } else {
      set net VDD_JN
    }
    set landed 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) > $pad / 2.0 || $y < $strap_bottom || $y > $strap_top} continue
      foreach offset {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
      }
      incr landed
    }
    if {!$landed} {
      utl::error FLW 10 [format "no %s strap under the bump at (%.1f, %.1f)" $net $x $y]
    }
  }
}

foreach net {VDD VDD_JN VSS} {
  puts "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
