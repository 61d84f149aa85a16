source $::env(FLOW_SCRIPTS)/top_geometry.tcl
source $::env(FLOW_SCRIPTS)/dont_use.tcl

# OUTLINE
# Two slices each side of the spine, the channel between north and south slices at most 10 um.
lassign [slice_size] width height
lassign [top_layout $width $height] die_width die_height
puts [format "top outline %.3f x %.3f um around slices of %.3f x %.3f um" $die_width $die_height $width $height]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
# Rows run over the whole die, so that the margins outside the slices hold repeaters too.
set ::env(CORE_AREA) "0 0 $die_width $die_height"
