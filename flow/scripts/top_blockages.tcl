# CHANNEL KEEP-OUTS
# The placer spread the spine's cells 8 to 16 um into both channels beside the spine, where they can only be
# wired along the channel between the slices' obstructions, and global routing overflowed there. Soft blockages
# keep standard cells out of the channels, except the APB fence at the west mouth, while repair can
# still put buffers on the nets that cross.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [spine_span] spine_west spine_east
lassign [channel_span] channel_south channel_north
set die_east [expr {[[$block getDieArea] xMax] / double($units)}]
set mouth_gap 2.0

set mouth_east 0.0
set mouth [$block findRegion mouth]
if {$mouth ne "NULL"} {
  foreach box [$mouth getBoundaries] {
    set mouth_east [expr {max($mouth_east, [$box xMax] / double($units))}]
  }
}
set keep_outs [list \
  west [list [expr {$mouth_east + $mouth_gap}] $spine_west] \
  east [list $spine_east $die_east]]

foreach {side span} $keep_outs {
  lassign $span x0 x1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($channel_south * $units)}] \
                  [expr {round($x1 * $units)}] [expr {round($channel_north * $units)}]]
  $blockage setSoft
  puts [format "channel keep-out %s: %.2f to %.2f um, %.2f um high" $side $x0 $x1 [expr {$channel_north - $channel_south}]]
}
