# CHANNEL CONGESTION AT THE TOP
# The top is routed globally, and the routes that cross the middle of each channel between the north and
# south slices are counted on every layer against the tracks that the supply straps leave free there.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
global_route -allow_congestion -verbose -critical_nets_percentage 0 \
  -congestion_report_file [file rootname $::env(REPORT_OUT)]_overflow.rpt

# CHANNEL
lassign [slice_size] width height
lassign [top_layout $width $height] die_width die_height west_x east_x south_y north_y
lassign [channel_span] channel_south channel_north
set bottom [expr {round($channel_south * $units)}]
set top [expr {round($channel_north * $units)}]
set cuts [dict create west [expr {round(($west_x + $width / 2.0) * $units)}] \
            east [expr {round(($east_x + $width / 2.0) * $units)}]]

proc crosses {box x bottom top} {
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {[$box xMin] < $x && [$box xMax] > $x && $middle > $bottom && $middle < $top}]
}

# Tracks of a layer in the channel that no supply strap covers at the cut.
proc free_tracks {layer x bottom top} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set blocked {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer && [$wire xMin] < $x && [$wire xMax] > $x} {
          lappend blocked [list [expr {[$wire yMin] - [$layer getSpacing]}] [expr {[$wire yMax] + [$layer getSpacing]}]]
        }
      }
    }
  }
  set free 0
  foreach y [$grid getGridY] {
    if {$y <= $bottom || $y >= $top} {
      continue
    }
    set covered 0
    foreach span $blocked {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set covered 1
        break
      }
    }
    incr free [expr {!$covered}]
  }
  return $free
}

set usage [dict create]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict for {side x} $cuts {
      if {[crosses $box $x $bottom $top]} {
        dict incr usage "$side [[$guide getLayer] getName]"
        dict set crossing $side [$net getName] 1
      }
    }
  }
}

# REPORT
# Layers above the highest that carries a route are left out.
set top_level 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set top_level [expr {max($top_level, [[$guide getLayer] getRoutingLevel])}]
  }
}
set report [open $::env(REPORT_OUT) w]
puts $report [format "channel_height_um %.2f" [expr {$channel_north - $channel_south}]]
dict for {side x} $cuts {
  set used_total 0
  set free_total 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" ||
        [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set name [$layer getName]
    set free [free_tracks $layer $x $bottom $top]
    set used [expr {[dict exists $usage "$side $name"] ? [dict get $usage "$side $name"] : 0}]
    if {$free == 0} {
      continue
    }
    incr used_total $used
    incr free_total $free
    puts $report [format "channel_%s_%s %d of %d tracks, %.1f%%" $side $name $used $free [expr {100.0 * $used / $free}]]
  }
  puts $report [format "channel_%s_pct %.1f" $side [expr {100.0 * $used_total / max($free_total, 1)}]]
  set nets [expr {[dict exists $crossing $side] ? [dict keys [dict get $crossing $side]] : {}}]
  set groups [dict create]
  foreach name $nets {
    regsub {(\\?\[.*|_?[0-9]+_?)$} $name "" group
    dict incr groups $group
  }
  puts $report "channel_${side}_nets [llength $nets]"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts $report "  $group $count"
  }
}

# OVERFLOW MAP
# Every gcell that the router reports over capacity, with its use against its capacity, for the picture.
set overflow 0
set map [open [file rootname $::env(REPORT_OUT)]_tiles.csv w]
puts $map "x0_um,y0_um,x1_um,y1_um,use_pct"
set lines {}
if {[file exists [file rootname $::env(REPORT_OUT)]_overflow.rpt]} {
  set handle [open [file rootname $::env(REPORT_OUT)]_overflow.rpt]
  set lines [split [read $handle] "\n"]
  close $handle
}
foreach line $lines {
  if {[regexp {^violation type} $line]} {
    incr overflow
  } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity used]} {
    set use [expr {$capacity > 0 ? 100.0 * $used / $capacity : 999.0}]
  } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    puts $map "$x0,$y0,$x1,$y1,[format %.1f $use]"
  }
}
close $map
puts $report "overflow_gcells $overflow"

# Die and slice outlines for the picture
proc outline_row {kind box units} {
  return [format "%s,%.3f,%.3f,%.3f,%.3f" $kind [expr {[$box xMin] / double($units)}] \
            [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
            [expr {[$box yMax] / double($units)}]]
}
set shapes [open [file rootname $::env(REPORT_OUT)]_outline.csv w]
puts $shapes "kind,x0_um,y0_um,x1_um,y1_um"
puts $shapes [outline_row die [$block getDieArea] $units]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $shapes [outline_row slice [$inst getBBox] $units]
  }
}
close $shapes
close $report
write_guides [file rootname $::env(REPORT_OUT)].guide
