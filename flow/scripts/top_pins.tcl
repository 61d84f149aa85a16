# TOP PINS
# clk at the north centre above the spine, RE within the spine's span on the north edge, LLR and scan within
# it on the south edge, beam command, APB and reset on the west edge at the channel mouth.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
lassign [spine_span] spine_west spine_east
lassign [channel_span] channel_south channel_north
lassign [slice_size] width height
lassign [top_layout $width $height] die_width die_height

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Spreads pins evenly from one end of an edge segment to the other, alternating between two layers.
proc place_row {names edge from to layers} {
  lassign [die_box] xmin ymin xmax ymax
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  set index 0
  foreach name $names {
    switch $edge {
      north {set location [list $position $ymax]}
      south {set location [list $position $ymin]}
      west {set location [list $xmin $position]}
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $count
}

proc die_box {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
            [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
}

set middle [expr {$die_width / 2.0}]
set gap 1.0
set placed 0

# NORTH EDGE
# Data pins stay off M7, whose straps reach the die's edge; the router found M7 pins beside them too close.
place_pin -pin_name clk -layer M7 -location [list $middle $die_height] -force_to_die_boundary
incr placed
incr placed [place_row [ports_matching {^re0_ ^re2_}] north $spine_west [expr {$middle - $gap}] {M3 M5}]
incr placed [place_row [ports_matching {^re1_ ^re3_}] north [expr {$middle + $gap}] $spine_east {M3 M5}]

# SOUTH EDGE
set quarter [expr {($spine_east - $spine_west) / 4.0}]
incr placed [place_row [ports_matching {^scan_en$ ^test_mode$ ^scan_in}] south $spine_west [expr {$spine_west + $quarter}] {M3 M5}]
incr placed [place_row [ports_matching {^llr_}] south [expr {$spine_west + $quarter}] [expr {$spine_east - $quarter}] {M3 M5}]
incr placed [place_row [ports_matching {^scan_out}] south [expr {$spine_east - $quarter}] $spine_east {M3 M5}]

# WEST EDGE, CHANNEL MOUTH
incr placed [place_row [ports_matching {^rst_n$ ^beam_ ^pclk$ ^presetn$ ^apb_}] west $channel_south $channel_north {M4 M6}]

if {$placed != [llength [$block getBTerms]]} {
  error "top pins: placed $placed of [llength [$block getBTerms]] ports"
}
puts "top pins: $placed placed"
