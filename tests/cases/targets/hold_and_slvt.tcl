# Adds unplaced hold buffers, named as the flow's hold repair names them, of a tenth of the standard-cell area, and
# turns every second standard cell into its SLVT twin.
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [ord::get_db_block]
set area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    lappend cells $inst
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(ceil(0.1 * $area / ([$buffer getWidth] * [$buffer getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
set index 0
foreach inst $cells {
  if {[incr index] % 2 == 0} {
    regsub {_[RL]$} [[$inst getMaster] getName] _SL twin
    $inst swapMaster [$db findMaster $twin]
  }
}
