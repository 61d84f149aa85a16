# Puts a chain of 40 buffers in front of one clock sink: the first H-tree tap buffer at the top, the first flop in
# the slice. The sink then arrives several hundred picoseconds late.
set db [ord::get_db]
set block [ord::get_db_block]
set sink ""
foreach inst [$block getInsts] {
  if {[string match clock_tap_*_buffer [$inst getName]]} {
    set sink [$inst findITerm A]
    break
  }
}
if {$sink eq ""} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set sink [$inst findITerm CLK]
      break
    }
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
lassign [[$sink getInst] getLocation] x y
set net [$sink getNet]
[$sink getInst] setDoNotTouch 0
$net setDoNotTouch 0
$sink disconnect
for {set stage 0} {$stage < 40} {incr stage} {
  set inst [odb::dbInst_create $block $buffer late_sink_buffer_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_sink_net_$stage]
  [$inst findITerm Y] connect $net
}
$sink connect $net
