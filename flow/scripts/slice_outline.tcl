source $::env(FLOW_SCRIPTS)/slice_geometry.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl

# OUTLINE
# A frozen outline (width and height in microns) wins over the estimate from the cell area.
if {[info exists ::env(SLICE_OUTLINE)] && $::env(SLICE_OUTLINE) ne ""} {
  lassign $::env(SLICE_OUTLINE) width height
  puts "slice outline frozen at $width x $height um"
} else {
  lassign [slice_outline] width height area
  puts [format "slice outline %.3f x %.3f um from %.0f um2 of cells and macros at %.0f%%" \
          $width $height $area [expr {100 * $::slice_target_utilization}]]
}
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
