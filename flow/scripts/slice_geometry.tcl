# SLICE GEOMETRY
# Sizes in microns, in the R0 view with the spine on the west edge.
set ::slice_target_utilization 0.66
set ::slice_aspect 1.3
set ::slice_channel 8.0
set ::slice_row_halo 0.54

# The outline from the synthesized cells, with every flop already counted at its scan twin's area.
proc slice_outline {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set twin_master [$db findMaster $twin]
      set width [expr {[$twin_master getWidth] / double($units)}]
    }
    set area [expr {$area + $width * $height}]
  }
  set core [expr {$area / $::slice_target_utilization}]
  set width [expr {sqrt($core / $::slice_aspect)}]
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {ceil($width * $::slice_aspect / 0.27) * 0.27}]
  return [list $width $height $area]
}

# Scan twin of a plain flop master, or empty for any other master.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    return "SDFHx${size}_ASAP7_75t_$vt"
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    return "SDFLx${size}_ASAP7_75t_$vt"
  }
  return ""
}

proc die_box {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
            [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# Instances of a master, as {name instance} pairs.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return $found
}

# Carrier and port of a history memory, from the c<C> and p<P> parts of its name (u_hist_c0_p1, g_hist_c\[0\]).
proc history_index {name} {
  if {![regexp {_c[^0-9A-Za-z]{0,3}(\d).*_p[^0-9A-Za-z]{0,3}(\d)} $name -> carrier port]} {
    error "history memory $name has no carrier and port in its name"
  }
  return [list $carrier $port]
}

# Panel of a delay-line memory, from the p<P> or dline<P> part of its name (u_dline_p0, g_dline\[0\]).
proc dline_index {name} {
  if {![regexp {(?:_p|dline)[^0-9A-Za-z]{0,3}(\d)} $name -> panel]} {
    error "delay-line memory $name has no panel in its name"
  }
  return $panel
}

# Column p holds port p's memories and lane; column 0 is nearest the spine.
proc slice_column {port} {
  lassign [die_box] xmin ymin xmax ymax
  lassign [master_size fakeram_256x64] sram_width sram_height
  set pitch [expr {$sram_width + $::slice_channel}]
  set left [expr {$xmax - (4 - $port) * $pitch}]
  return [list $left [expr {$left + $pitch}]]
}

# Unit regions as {name budget x0 y0 x1 y1}; the budget is the largest share of the free row area that cells
# may take there. The regions are held to their budgets on the placed slice but are not fenced: the placer
# closes a fence to every other cell, and the lanes' gates carry no lane in their names after synthesis.
proc slice_regions {} {
  lassign [die_box] xmin ymin xmax ymax
  lassign [master_size fakeram_256x64] sram_width sram_height
  set west [lindex [slice_column 0] 0]
  set height [expr {$ymax - $ymin}]
  set north [expr {$ymin + 0.70 * $height}]
  set south [expr {$ymin + 0.30 * $height}]
  set regions [list \
    [list reader 0.80 $xmin $north $west $ymax] \
    [list control 0.80 $xmin $south $west $north] \
    [list combiner 0.80 $xmin $ymin $west $south]]
  for {set port 0} {$port < 4} {incr port} {
    lassign [slice_column $port] left right
    lappend regions [list lane$port 0.80 $left $ymin $right $ymax]
  }
  return $regions
}

# Pin groups from north to south on the west edge; clk is placed apart at mid-height.
set ::slice_pin_groups {
  re_ beam_ sym_ cfg_ test cpe_ trk_ llr_
}
