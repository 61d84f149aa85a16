# TOP CLOCK H-TREE
# The trunk runs from clk at the north edge down the spine's centre line on M7 to the die centre, crosses the
# spine on M6 to a vertical M7 leg at each of the spine's edges, and ends in four taps beside the slices' clock
# pins. The spine's sinks hang on the tap of their quadrant's slice: its clock gates through one buffer, its other
# registers through a delay chain that brings them level with the gated ones. The tree builder then builds only
# the spine's leaf trees.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set ::top_units [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]

# CLOCK WIRES
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(TOP_CLOCK_LAYERS)

# A buffer whose centre sits at {x y} in microns, driving a new clock net. It is put on the row and site grid,
# clear of fixed cells, and held there, because legalizing moved the centre buffer 22 um off the die's centre line.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round(($x * $::top_units - [$master getWidth] / 2.0) / $site_width) * $site_width}]
  set bottom [expr {round(($y * $::top_units - $row_height / 2.0) / $row_height) * $row_height}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $bottom} {
      $inst setOrient [$row getOrient]
    }
  }
  # Steps go towards the die's centre line, away from the slices.
  set inward [expr {$x * $::top_units < [[$block getDieArea] xMax] / 2.0 ? 1 : -1}]
  for {set step 0} {$step < 64} {incr step} {
    $inst setLocation [expr {$left + $inward * $step * $site_width}] $bottom
    if {![overlaps_held $inst]} {
      break
    }
  }
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [string map {_buffer ""} $name]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc overlaps_held {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set edge [$other getBBox]
    if {[$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin] && [$edge yMin] < [$box yMax] &&
        [$edge yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc pin_arrival_ps {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc centre_um {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::top_units}]]
}

# GEOMETRY
lassign [spine_span] spine_west spine_east
lassign [channel_span] channel_south channel_north
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
lassign [centre_um [$clock_port getBBox]] trunk_x pin_y
set centre_y [expr {($channel_south + $channel_north) / 2.0}]
set legs [dict create west [expr {$spine_west + $::env(TOP_CLOCK_LEG_OFFSET)}] \
            east [expr {$spine_east - $::env(TOP_CLOCK_LEG_OFFSET)}]]

# Each slice's quadrant and clock pin
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre_um [[$inst findITerm clk] getBBox]] x y
  set side [expr {$x < $trunk_x ? "west" : "east"}]
  set half [expr {$y > $centre_y ? "north" : "south"}]
  dict set taps "${half}_$side" [list $inst $y]
}
if {[dict size $taps] != 4} {
  error "top clock tree: found [dict size $taps] slice quadrants, need 4"
}

# The cell that drives a net through buffers.
proc latch_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SINKS
# Every pin on the clock port's net goes to the tap of its quadrant, which scan stitching has fixed for the
# ungated registers and their lockup latches. A lockup latch after a slice's scan output keeps the slice's clock,
# so it goes on that slice's tap.
proc quadrant_of {x y centre_y trunk_x} {
  return "[expr {$y > $centre_y ? "north" : "south"}]_[expr {$x < $trunk_x ? "west" : "east"}]"
}

set sinks {}
set slice_latches {}
set synchronizers {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set launch [latch_source [[$inst findITerm D] getNet]]
    if {$launch ne "" && [[$launch getMaster] isBlock]} {
      dict lappend slice_latches [$launch getName] $iterm
      continue
    }
  }
  set tagged [odb::dbStringProperty_find $inst scan_quadrant]
  if {$tagged ne "NULL"} {
    dict lappend sinks [$tagged getValue] $iterm
  } elseif {[regexp {^(.*)\.stage\[\d+\]} [$inst getName] -> synchronizer]} {
    dict lappend synchronizers $synchronizer $iterm
  } else {
    lassign [centre_um [$inst getBBox]] x y
    dict lappend sinks [quadrant_of $x $y $centre_y $trunk_x] $iterm
  }
}

# The stages of a synchronizer stay on one tap, the one nearest their mean place, since a stage on the next tap
# would see the whole skew between the two as a hold miss.
dict for {synchronizer iterms} $synchronizers {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre_um [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set quadrant [quadrant_of [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}] $centre_y $trunk_x]
  dict lappend sinks $quadrant {*}$iterms
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}

# TRUNK, CROSSING AND LEGS
set row_offset 1.0
set trunk [clock_buffer clock_root_buffer $tree_master $trunk_x [expr {$pin_y - $row_offset}] $root_net]
set cross [clock_buffer clock_centre_buffer $tree_master $trunk_x $centre_y $trunk]
set tree_nets [list [$root_net getName] [$trunk getName] [$cross getName]]
# One leg buffer a quadrant, a row above or below the crossing, so that each leg is a straight run to one tap.
set leg_nets {}
foreach quadrant [lsort [dict keys $taps]] {
  lassign [split $quadrant _] half side
  set y [expr {$centre_y + ($half eq "north" ? $row_offset : -$row_offset)}]
  set leg [clock_buffer clock_leg_${quadrant}_buffer $tree_master [dict get $legs $side] $y $cross]
  dict set leg_nets $quadrant $leg
  lappend tree_nets [$leg getName]
}

# TAPS
# Delay stages ahead of each tap move the slices and the spine's chained registers later against the spine's gated
# registers, whose gates hang on the leg and whose leaf trees come out latest, so that they spread less.
set tap_stages $::env(TOP_CLOCK_TAP_STAGES)
set tap_nets {}
dict for {quadrant tap} $taps {
  lassign $tap slice y
  set side [lindex [split $quadrant _] 1]
  set tap_input [dict get $leg_nets $quadrant]
  for {set stage 0} {$stage < $tap_stages} {incr stage} {
    set tap_input [clock_buffer clock_lead_${quadrant}_${stage}_buffer $delay_master [dict get $legs $side] $y $tap_input]
    lappend tree_nets [$tap_input getName]
  }
  set tap_net [clock_buffer clock_tap_${quadrant}_buffer $tree_master [dict get $legs $side] $y $tap_input]
  [$slice findITerm clk] connect $tap_net
  dict set tap_nets $quadrant $tap_net
  lappend tree_nets [$tap_net getName]
}

# SLICE LOCKUP LATCHES
# The latches after a slice's scan outputs take the slice's tap through one buffer beside it, which leaves the
# tap's load to the slice alone: hung on the tap net, they spread the taps from 9.5 to 15.2 ps.
set latch_nets {}
dict for {quadrant tap} $taps {
  lassign $tap slice y
  if {![dict exists $slice_latches [$slice getName]]} {
    continue
  }
  set side [lindex [split $quadrant _] 1]
  set inward [expr {$side eq "west" ? 1.0 : -1.0}]
  set latch_net [clock_buffer clock_latches_${quadrant}_buffer $delay_master \
                   [expr {[dict get $legs $side] + $inward * 1.5}] [expr {$y - 1.0}] [dict get $tap_nets $quadrant]]
  foreach iterm [dict get $slice_latches [$slice getName]] {
    $iterm connect $latch_net
  }
  lappend latch_nets $latch_net
}

# SPINE CLOCK GATES
# A gated register sits behind two leaf trees and the gate itself, so the gates take their clock from the leg,
# beside the tap buffer.
set gate_nets [dict create]
dict for {quadrant tap} $taps {
  lassign $tap slice y
  set side [lindex [split $quadrant _] 1]
  set inward [expr {$side eq "west" ? 1.0 : -1.0}]
  dict set gate_nets $quadrant [clock_buffer clock_gates_${quadrant}_buffer $tree_master \
                                  [expr {[dict get $legs $side] + $inward * 1.5}] [expr {$y + 1.0}] \
                                  [dict get $leg_nets $quadrant]]
}

# SPINE DELAY CHAINS
# Stages are added at every tap until the chain's end is this late after the tap, before the leaf trees.
set_propagated_clock [all_clocks]
set target $::env(TOP_CLOCK_CHAIN_DELAY)
set chain_ends $tap_nets
set stages [dict create]
set open [dict keys $taps]
for {set stage 0} {[llength $open] && $stage < 24} {incr stage} {
  foreach quadrant $open {
    lassign [dict get $taps $quadrant] slice y
    set side [lindex [split $quadrant _] 1]
    set inward [expr {$side eq "west" ? 1.0 : -1.0}]
    set x [expr {[dict get $legs $side] + $inward * (1.5 + 0.6 * $stage)}]
    set name clock_delay_${quadrant}_${stage}_buffer
    dict set chain_ends $quadrant [clock_buffer $name $delay_master $x $y [dict get $chain_ends $quadrant]]
    dict set stages $quadrant $name
  }
  estimate_parasitics -placement
  set still {}
  foreach quadrant $open {
    set slice [lindex [dict get $taps $quadrant] 0]
    set delay [expr {[pin_arrival_ps "[dict get $stages $quadrant]/Y"] - [pin_arrival_ps "[$slice getName]/clk"]}]
    if {$delay < $target} {
      lappend still $quadrant
    } else {
      puts [format "top clock tree: %s chain of %d stages, %.1f ps after the tap" $quadrant \
              [expr {$stage + 1}] $delay]
    }
  }
  set open $still
}
if {[llength $open]} {
  error "top clock tree: delay chains at $open still short of $target ps"
}

# Spine sinks onto the gate nets and chain ends; the nets behind the spine's clock gates get leaf trees too.
set leaf_nets {}
dict for {quadrant iterms} $sinks {
  set gates 0
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect [dict get $gate_nets $quadrant]
      incr gates
    } else {
      $iterm connect [dict get $chain_ends $quadrant]
    }
  }
  lappend leaf_nets [dict get $gate_nets $quadrant] [dict get $chain_ends $quadrant]
  puts [format "top clock tree: %s, %d spine registers, %d clock gates" $quadrant \
          [expr {[llength $iterms] - $gates}] $gates]
}
set pclk_net [[$block findBTerm pclk] getNet]
foreach net [concat $leaf_nets [list $pclk_net]] {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
lappend leaf_nets $pclk_net {*}$latch_nets

# DOUBLE WIDTH AND SPACING
create_ndr -name clock_tree_double -width *2 -spacing *2
foreach name $tree_nets {
  assign_ndr -ndr clock_tree_double -net $name
  set_dont_touch [get_nets $name]
}
foreach inst [$block getInsts] {
  if {[string match clock_*_buffer [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ROUTES OF THE TREE
source $::env(TOOL_HOOKS)/top_clock_route.tcl

set ::env(CTS_ARGS) [list -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $::env(CTS_BUF_LIST) \
                       -sink_clustering_enable -repair_clock_nets]
puts "top clock tree: [llength $tree_nets] tree nets, leaf trees on [llength $leaf_nets] nets"
