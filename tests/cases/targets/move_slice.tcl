# Moves the north-east slice 5 um north and 5 um east, which widens the east channel and the spine's north half.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "pdcch_slice" && [$box xMin] > [$die xCenter] && [$box yMin] > [$die yCenter]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + 5 * $units}] [expr {[lindex [$inst getLocation] 1] + 5 * $units}]
  }
}
