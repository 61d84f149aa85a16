set level $::env(LEVEL)
read_db $::env(DB_IN)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set ::env(FLOW_SCRIPTS) [file join [pwd] flow scripts]
source flow/scripts/slice_geometry.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set misses {}

proc figure {key value {ok 1}} {
  puts "$key $value"
  if {!$ok} {
    lappend ::misses $key
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Flow settings, as the config file exports them.
proc setting {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "check_floorplan: $name is not set in $::env(CONFIG)"
  }
  return [string trim $value]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Standard-cell area placed in a box, and the row area that its macros leave free.
proc box_utilization {box} {
  set cells 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_box [box_microns [$inst getBBox]]
    set shared [overlap $box $inst_box]
    if {$shared == 0.0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + $shared}]
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
      set cells [expr {$cells + $shared}]
    }
  }
  lassign $box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
  return [expr {$free > 0 ? $cells / $free : 1.0}]
}

# The nets that a net reaches through buffers and inverters, such as those that repair puts on ports.
proc through_buffers {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    incr index
  }
  return $nets
}

# Scan chains, traced from each scan input through SI and QN pins, and through the D and Q pins of lockup
# latches, to a scan output.
proc trace_chains {} {
  set block [ord::get_db_block]
  set complete 0
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set reached 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set next ""
      set latch ""
      foreach reach [through_buffers $net] {
        foreach port [$reach getBTerms] {
          if {[$port getName] eq "scan_out\[$index\]"} {
            set reached 1
          }
        }
        foreach iterm [$reach getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            set next [$iterm getInst]
          } elseif {$pin eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
            set latch [$iterm getInst]
          }
        }
      }
      if {$next eq "" && $latch ne ""} {
        set net [[$latch findITerm Q] getNet]
        continue
      }
      if {$next eq ""} {
        break
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$length > 0 && $reached} {
      incr complete
      lappend lengths $length
    }
  }
  return [list $complete $lengths]
}

# PLACEMENT
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
figure die_width_um [format %.2f $die_width]
figure die_height_um [format %.2f $die_height]
set unplaced 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  } else {
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
figure unplaced_cells $unplaced [expr {$unplaced == 0}]
figure utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# ROUTING LAYERS
set top_layer [expr {$level eq "pdcch_slice" ? "M6" : "M7"}]
figure max_routing_layer [setting MAX_ROUTING_LAYER] [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}]
figure min_routing_layer [setting MIN_ROUTING_LAYER] [expr {[setting MIN_ROUTING_LAYER] eq "M2"}]

# KEEP-OUTS
# No cell may enter a macro's outline grown by the rows' halo.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
figure macro_halo_um "$halo_x $halo_y" [expr {$halo_x > 0 && $halo_y > 0}]
set intrusions 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend macros [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
                      [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set inst_box [box_microns [$inst getBBox]]
  foreach macro $macros {
    if {[overlap $macro $inst_box] > 0} {
      incr intrusions
      break
    }
  }
}
figure keepout_intrusions $intrusions [expr {$intrusions == 0}]

# PINS
# Each pin's side, taken from the edge its shape touches.
proc pin_side {bterm} {
  lassign [box_microns [$::block getDieArea]] die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {abs($x0 - $die_x0) < 0.01} { return [list west $layer {*}$centre] }
      if {abs($x1 - $die_x1) < 0.01} { return [list east $layer {*}$centre] }
      if {abs($y1 - $die_y1) < 0.01} { return [list north $layer {*}$centre] }
      if {abs($y0 - $die_y0) < 0.01} { return [list south $layer {*}$centre] }
    }
  }
  return [list none "" 0 0]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins [list [$bterm getName] {*}[pin_side $bterm]]
}

if {$level eq "pdcch_slice"} {
  # SLICE PINS
  set off_side 0
  set off_layer 0
  set re_y {}
  set llr_y {}
  set clock_y 0.0
  foreach pin $signal_pins {
    lassign $pin name side layer x y
    if {$side ne "west"} { incr off_side }
    if {$layer ni {M4 M6}} { incr off_layer }
    if {[string match re_* $name]} { lappend re_y $y }
    if {[string match llr_* $name]} { lappend llr_y $y }
    if {$name eq "clk"} { set clock_y $y }
  }
  figure pins_off_west_edge $off_side [expr {$off_side == 0}]
  figure pins_off_m4_m6 $off_layer [expr {$off_layer == 0}]
  set re_mean [mean $re_y]
  set llr_mean [mean $llr_y]
  figure re_pins_mean_y_um [format %.1f $re_mean] [expr {$re_mean > 0.6 * $die_height}]
  figure llr_pins_mean_y_um [format %.1f $llr_mean] [expr {$llr_mean < 0.4 * $die_height}]
  figure clock_pin_y_um [format %.1f $clock_y] [expr {abs($clock_y - $die_height / 2) < 0.05 * $die_height}]

  # SLICE OUTLINE
  set aspect [expr {$die_height / $die_width}]
  figure aspect_ratio [format %.3f $aspect] [expr {abs($aspect - 1.3) < 0.05}]

  # SLICE MACROS
  # Every memory is R0, with its pins on the west edge; carrier 0 flush north, carrier 1 flush south,
  # column p in port order from the west; each delay line on the border of its panel's lanes at mid-height.
  set orientation_misses 0
  set row_misses 0
  set column_misses 0
  set history 0
  set dlines 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeregfile_64x64}} {
      continue
    }
    if {[$inst getOrient] ne "R0"} { incr orientation_misses }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$master eq "fakeram_256x64"} {
      incr history
      lassign [history_index [$inst getName]] carrier port
      # The macro placer puts the memory pins on M4 tracks, so flush means within one M4 pitch of the edge.
      set edge [expr {$carrier == 0 ? abs($y1 - $die_y1) : abs($y0 - $die_y0)}]
      if {$edge > 0.048} { incr row_misses }
      lassign [slice_column $port] left right
      if {abs($x1 - $right) > 0.01 || abs($x0 - $left - $::slice_channel) > 0.01} { incr column_misses }
    } else {
      incr dlines
      set border [lindex [slice_column [expr {2 * [dline_index [$inst getName]] + 1}]] 0]
      if {abs(($x0 + $x1) / 2 - $border) > 0.5 || abs(($y0 + $y1) / 2 - $die_height / 2) > 1.0} { incr column_misses }
    }
  }
  figure history_memories $history [expr {$history == 8}]
  figure delay_line_memories $dlines [expr {$dlines == 2}]
  figure macro_orientation_misses $orientation_misses [expr {$orientation_misses == 0}]
  figure macro_row_misses $row_misses [expr {$row_misses == 0}]
  figure macro_column_misses $column_misses [expr {$column_misses == 0}]

  # REGION UTILIZATION
  foreach region [slice_regions] {
    lassign $region name budget x0 y0 x1 y1
    set used [box_utilization [list $x0 $y0 $x1 $y1]]
    figure region_${name}_utilization_pct [format %.1f [expr {100 * $used}]] [expr {$used <= $budget}]
  }
} else {
  # TOP OUTLINE
  source flow/scripts/top_geometry.tcl
  lassign [slice_size] slice_width slice_height
  lassign [spine_span] spine_west spine_east
  lassign [channel_span] channel_south channel_north
  # The spine's width as placed, between the west slices' east edges and the east slices' west edges. The
  # plan's 40 um grew to 51.84 um with the spine's measured size (specification, section Floorplan).
  set placed_west 0.0
  set placed_east 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pdcch_slice"} {
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x1 <= $spine_west + 0.01} {
      set placed_west [expr {max($placed_west, $x1)}]
    } else {
      set placed_east [expr {min($placed_east, $x0)}]
    }
  }
  set spine [expr {$placed_east - $placed_west}]
  figure spine_width_um [format %.2f $spine] [expr {abs($spine - $::top_spine_width) < 0.01 && $spine <= 52.0}]
  set channel [expr {$channel_north - $channel_south}]
  figure channel_um [format %.2f $channel] [expr {$channel <= 10.0 && $channel > 0}]

  # SLICE PLACES
  # East slices R0, west slices MY; slice n sits north when n < 2 and east when n is odd.
  set slice_misses 0
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pdcch_slice"} {
      continue
    }
    incr slices
    regexp {slice\[?_?(\d)\]?} [$inst getName] -> number
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set east [expr {$x0 >= $spine_east - 0.01}]
    set north [expr {$y0 >= $channel_north - 0.01}]
    set orientation [$inst getOrient]
    if {$east != ($number % 2) || $north != ($number < 2) || $orientation ne ($east ? "R0" : "MY")} {
      incr slice_misses
    }
  }
  figure slices $slices [expr {$slices == 4}]
  figure slice_place_misses $slice_misses [expr {$slice_misses == 0}]

  # TOP PINS
  set pin_misses 0
  foreach pin $signal_pins {
    lassign $pin name side layer x y
    if {$name eq "clk"} {
      set ok [expr {$side eq "north" && abs($x - $die_width / 2) < 2.0}]
    } elseif {[regexp {^re[0-3]_} $name]} {
      set ok [expr {$side eq "north" && $x >= $spine_west && $x <= $spine_east}]
    } elseif {[regexp {^(llr_|scan_|test_mode)} $name]} {
      set ok [expr {$side eq "south" && $x >= $spine_west && $x <= $spine_east}]
    } else {
      set ok [expr {$side eq "west" && $y >= $channel_south && $y <= $channel_north}]
    }
    if {!$ok} { incr pin_misses }
  }
  figure pin_place_misses $pin_misses [expr {$pin_misses == 0}]

  # FENCE UTILIZATION
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set used [box_utilization [box_microns $box]]
      figure fence_[$region getName]_utilization_pct [format %.1f [expr {100 * $used}]] [expr {$used <= 0.8}]
    }
  }
}

# SCAN
set expected 0
foreach {clock count first} [setting SCAN_CHAINS] {
  incr expected $count
}
lassign [trace_chains] chains lengths
figure scan_chains $chains [expr {$chains == $expected}]
if {[llength $lengths]} {
  figure scan_chain_longest [tcl::mathfunc::max {*}$lengths]
  figure scan_chain_shortest [tcl::mathfunc::min {*}$lengths]
}
set open_inputs 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
  if {[scan_twin $master] ne ""} { incr plain_flops }
}
figure scan_inputs_open $open_inputs [expr {$open_inputs == 0}]
figure plain_flops $plain_flops

figure misses [llength $misses] [expr {[llength $misses] == 0}]
if {[llength $misses]} {
  puts "missed [join $misses { }]"
  exit 1
}
