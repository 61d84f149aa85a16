source [file join [file dirname [info script]] target_figures.tcl]
read_target_db
set block [ord::get_db_block]
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
figure die_width_um [format %.3f $die_width]
figure die_height_um [format %.3f $die_height]

if {[$block getName] eq "pdcch_slice"} {
  # UTILIZATION
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[is_counted_cell $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  figure core_area_um2 [format %.1f $core_area]
  figure cell_area_um2 [format %.1f $cell_area]
  figure tap_area_um2 [format %.1f $tap_area]
  figure macro_area_um2 [format %.1f $macro_area]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  judge utilization_pct [format %.2f $utilization] $target(slice_utilization_pct) \
    [expr {$utilization >= $target(slice_utilization_pct)}]

  # OUTLINE
  # The height is a whole number of rows, so it may differ from the ratio by up to one row.
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set aspect [expr {$die_height / $die_width}]
  judge aspect_ratio [format %.4f $aspect] $target(slice_aspect) \
    [expr {abs($die_height - $target(slice_aspect) * $die_width) <= $row_height + 1e-6}]
} else {
  # SLICE PLACES
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pdcch_slice"} {
      continue
    }
    if {![$inst isPlaced]} {
      error "target_floorplan: slice [$inst getName] is not placed"
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set side [expr {($x0 + $x1) / 2 < ($die_x0 + $die_x1) / 2 ? "west" : "east"}]
    set half [expr {($y0 + $y1) / 2 > ($die_y0 + $die_y1) / 2 ? "north" : "south"}]
    if {[dict exists $slices ${half}_$side]} {
      error "target_floorplan: two slices in the ${half}_$side quadrant"
    }
    dict set slices ${half}_$side [list $x0 $y0 $x1 $y1]
  }
  if {[dict size $slices] != 4} {
    error "target_floorplan: found [dict size $slices] slices, need 4"
  }

  # CHANNELS
  # Gaps between the outlines of neighbouring slices: north to south on each side of the spine, and across the
  # spine in each half.
  foreach side {west east} {
    set gap [expr {[lindex [dict get $slices north_$side] 1] - [lindex [dict get $slices south_$side] 3]}]
    judge channel_${side}_um [format %.3f $gap] $target(channel_um) [expr {$gap > 0 && $gap <= $target(channel_um) + 1e-6}]
  }
  foreach half {north south} {
    set gap [expr {[lindex [dict get $slices ${half}_east] 0] - [lindex [dict get $slices ${half}_west] 2]}]
    judge spine_${half}_um [format %.3f $gap] $target(spine_um) [expr {abs($gap - $target(spine_um)) < 0.001}]
  }
}

finish
