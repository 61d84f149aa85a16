# PIN ACCESS
# An M6 port pin under or beside an M6 supply strap has no way in for the router (DRT-0073), so it moves to M4
# at the same place, where the grid has no strap.
set block [ord::get_db_block]
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
      }
    }
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach strap $straps {
        if {[$box yMax] >= [lindex $strap 0] && [$box yMin] <= [lindex $strap 1]} {
          set units [$block getDbUnitsPerMicron]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
          place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -force_to_die_boundary
          incr moved
          break
        }
      }
    }
  }
}
puts "pin access: $moved pins moved from M6 to M4 clear of the supply straps"
