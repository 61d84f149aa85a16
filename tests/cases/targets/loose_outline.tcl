# Widens the slice's die to a square and removes every second standard cell, so that it misses both the aspect
# ratio and the utilization.
set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" && [incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
