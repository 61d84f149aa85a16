source $::env(FLOW_SCRIPTS)/analysis_session.tcl

# TREE BUFFERS
# The H-tree's own cells carry their role and quadrant in their names.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trims 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[string match clock_trim_* $name]} {
    incr trims
    continue
  }
  if {![string match clock_*_buffer $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  figure tree_cell_$name [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
figure tree_trim_cells $trims

# QUADRANT OF A CLOCK PIN
# Walks up the tree through buffers and clock gates to the first H-tree cell of a quadrant.
set ::net_quadrant [dict create]
proc net_quadrant {net} {
  set name [$net getName]
  if {[dict exists $::net_quadrant $name]} {
    return [dict get $::net_quadrant $name]
  }
  set quadrant ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[regexp {^clock_[a-z]+_((north|south)_(east|west))} [$inst getName] -> found]} {
      set quadrant $found
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL" || $input eq ""} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
        set quadrant [net_quadrant [$input getNet]]
      }
    }
  }
  dict set ::net_quadrant $name $quadrant
  return $quadrant
}

proc pin_arrivals {pins} {
  return [list [lmap pin $pins {get_property $pin arrival_max_rise}] [lmap pin $pins {get_property $pin arrival_min_rise}]]
}

# SLICES AND TAPS
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set quadrant [net_quadrant [[$inst findITerm clk] getNet]]
    dict set taps $quadrant [$inst getName]
  }
}
set quadrants [lsort [dict keys $taps]]
if {[llength $quadrants] != 4 || "" in $quadrants} {
  error "analysis: found the slice taps [list $quadrants], need one in each quadrant of the H-tree"
}

set spine_pins [dict create]
foreach pin [register_clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict lappend spine_pins [net_quadrant [[$inst findITerm CLK] getNet]] $pin
}
if {[dict exists $spine_pins ""]} {
  figure spine_registers_outside_quadrants [llength [dict get $spine_pins ""]]
}

# The slice's own insertion and skew at this corner, from its own session.
set handle [open $::env(ANALYSIS_BLOCK_REPORT)]
set block_figures [read $handle]
close $handle
foreach key {insertion_min_ps insertion_max_ps insertion_mean_ps skew_ps} {
  regexp "(?n)^slice_$key (\\S+)" $block_figures -> slice($key)
}
figure slice_figures_from $::env(ANALYSIS_BLOCK_REPORT)

# ARRIVALS WITH AND WITHOUT OCV
# Late is the rising arrival with the 5% late derate of the SDC, early the one with its early derate.
proc tree_figures {suffix} {
  global taps quadrants spine_pins slice
  set every_min {}
  set every_max {}
  set tap_late {}
  set spine_min {}
  set spine_max {}
  foreach quadrant $quadrants {
    set slice_name [dict get $taps $quadrant]
    foreach {label pin} [list leg clock_leg_${quadrant}_buffer/Y tap $slice_name/clk] {
      lassign [pin_arrivals [get_pins $pin]] late early
      figure ${label}_${quadrant}_ps_$suffix [lindex $late 0] [lindex $early 0]
    }
    set tap [lindex [pin_arrivals [get_pins $slice_name/clk]] 0]
    lappend tap_late $tap
    figure slice_flops_${quadrant}_ps_$suffix [expr {$tap + $slice(insertion_min_ps)}] \
      [expr {$tap + $slice(insertion_max_ps)}]
    lappend every_min [expr {$tap + $slice(insertion_min_ps)}]
    lappend every_max [expr {$tap + $slice(insertion_max_ps)}]
    lassign [pin_arrivals [dict get $spine_pins $quadrant]] late early
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    figure spine_flops_${quadrant}_ps_$suffix [lindex $late 0] [lindex $late end] $mean
    figure spine_flops_${quadrant}_early_ps_$suffix [lindex $early 0] [lindex $early end]
    lappend every_min [lindex $late 0]
    lappend every_max [lindex $late end]
    lappend spine_min [lindex $late 0]
    lappend spine_max [lindex $late end]
  }
  set tap_late [lsort -real $tap_late]
  figure tap_spread_ps_$suffix [expr {[lindex $tap_late end] - [lindex $tap_late 0]}]
  figure top_insertion_ps_$suffix [tcl::mathfunc::min {*}$spine_min] [tcl::mathfunc::max {*}$spine_max]
  figure levels_insertion_ps_$suffix [tcl::mathfunc::min {*}$every_min] [tcl::mathfunc::max {*}$every_max]
  figure levels_skew_ps_$suffix [expr {[tcl::mathfunc::max {*}$every_max] - [tcl::mathfunc::min {*}$every_min]}]
}

figure slice_skew_ps $slice(skew_ps)
tree_figures ocv
unset_timing_derate
tree_figures nominal

# MIRRORED AGAINST UPRIGHT TAPS
# West slices are placed MY. With the derate back, the late-minus-early gap from the leg buffer to each tap is the
# part of a slice-spine path's clock that OCV does not share.
read_sdc [lindex $::env(ANALYSIS_SDC) 0]
set_propagated_clock [all_clocks]
foreach quadrant $quadrants {
  lassign [pin_arrivals [get_pins clock_leg_${quadrant}_buffer/Y]] leg_late leg_early
  lassign [pin_arrivals [get_pins [dict get $taps $quadrant]/clk]] tap_late tap_early
  lassign [pin_arrivals [dict get $spine_pins $quadrant]] late early
  set spine_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set spine_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  figure ocv_gap_tap_${quadrant}_ps [expr {($tap_late - $leg_late) - ($tap_early - $leg_early)}]
  figure ocv_gap_spine_${quadrant}_ps [expr {($spine_late - $leg_late) - ($spine_early - $leg_early)}]
}
foreach side {west east} {
  set late {}
  set early {}
  foreach quadrant [lsearch -all -inline $quadrants *_$side] {
    lassign [pin_arrivals [get_pins [dict get $taps $quadrant]/clk]] tap_late tap_early
    lappend late $tap_late
    lappend early $tap_early
  }
  figure taps_${side}_ps_ocv [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}
figure unannotated_drivers [unannotated_count]
close $report
