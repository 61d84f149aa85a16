# TOP GEOMETRY
# Sizes in microns. Slice origins sit on a 0.432 um grid in x and a 0.192 um grid in y, so that the slices'
# M4 and M6 pins land on the top's tracks in both orientations.
set ::top_margin_x 1.728
set ::top_margin_y 3.84
# The spine came out near 55,000 cells against the plan's 30,000, so it is 51.84 um wide (120 grid steps)
# rather than the plan's 40, which keeps its fences near 60% full.
set ::top_spine_width 51.84
set ::top_channel_max 10.0

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# {die_width die_height west_x east_x south_y north_y} from the slice's size.
proc top_layout {slice_width slice_height} {
  set west_x $::top_margin_x
  set east_x [expr {$west_x + $slice_width + $::top_spine_width}]
  set south_y $::top_margin_y
  set north_y [snap_down [expr {$south_y + $slice_height + $::top_channel_max}] 0.192]
  set die_width [expr {$east_x + $slice_width + $::top_margin_x}]
  set die_height [expr {$north_y + $slice_height + $::top_margin_y}]
  return [list $die_width $die_height $west_x $east_x $south_y $north_y]
}

proc slice_size {} {
  set master [[ord::get_db] findMaster pdcch_slice]
  if {$master eq "NULL"} {
    error "top: no pdcch_slice view is loaded"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# The spine's x span, between the west and east slices.
proc spine_span {} {
  lassign [slice_size] width height
  lassign [top_layout $width $height] die_width die_height west_x east_x south_y north_y
  return [list [expr {$west_x + $width}] $east_x]
}

# The channel between the north and south slices, as its y span.
proc channel_span {} {
  lassign [slice_size] width height
  lassign [top_layout $width $height] die_width die_height west_x east_x south_y north_y
  return [list [expr {$south_y + $height}] $north_y]
}
