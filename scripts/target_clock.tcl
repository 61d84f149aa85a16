source [file join [file dirname [info script]] target_figures.tcl]
set stage $::env(TARGET_STAGE)
if {$stage in {floorplan place}} {
  error "target_clock: the $stage database has no clock tree"
}
set_thread_count $::env(TARGET_THREADS)
foreach pattern $::env(TARGET_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_target_db
set block [ord::get_db_block]
figure stage $stage
figure corner slow

# Every cell with a function must have a timing view, or its arrivals would be missing from the figures.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [is_counted_cell $master]) && ![dict exists $masters [$master getName]]} {
    dict set masters [$master getName] 1
  }
}
foreach name [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    error "target_clock: no timing view of $name"
  }
}

# TIMING SETUP
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $stage {
  cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  grt {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    # Timing sees the extraction only through a written and re-read SPEF.
    set spef [file rootname $::env(TARGET_OUT)].spef
    write_spef $spef
    read_spef $spef
  }
}

# FLOP ARRIVALS
# Late arrivals of the core clock at the flops' active edge, with the SDC's derates, as the stage reports take
# them. Memories and clock gates are not flops.
set arrivals {}
foreach {edge property} {rise arrival_max_rise fall arrival_max_fall} {
  foreach pin [all_registers -${edge}_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival]} {
      error "target_clock: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "target_clock: no flop on clk"
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

if {[$block getName] eq "pdcch_slice"} {
  # SLICE TREE
  figure flops [llength $arrivals]
  figure insertion_min_ps [format %.1f $earliest]
  figure insertion_mean_ps [format %.1f $mean]
  judge insertion_max_ps [format %.1f $latest] $target(insertion_ps) [expr {$latest <= $target(insertion_ps)}]
  set skew [expr {$latest - $earliest}]
  judge skew_ps [format %.1f $skew] $target(slice_skew_ps) [expr {$skew <= $target(slice_skew_ps)}]
  finish
}

# SLICE VIEW
# A view written before the slice's clock tree puts every flop's clock pin on clk (about 4,300 fF), which no tap
# buffer drives, so the tap figures would mean nothing. A view of a built tree shows a few femtofarads.
set view_pins [get_lib_pins -quiet */pdcch_slice/clk]
if {[llength $view_pins] != 1} {
  error "target_clock: no single timing view of the slice's clk pin"
}
set view_load [get_property $view_pins capacitance]
figure slice_clock_pin_ff [format %.1f $view_load]
if {$view_load > 50.0} {
  error "target_clock: the slice's timing view has no clock tree (clk pin of $view_load fF)"
}

# TAPS
# Each tap buffer of the H-tree drives one slice's clock pin; the tap's arrival is taken at that pin.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_tap_(\w+)_buffer$} [$inst getName] -> quadrant]} {
    continue
  }
  set slice_pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend slice_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $slice_pins] != 1} {
    error "target_clock: tap $quadrant drives [llength $slice_pins] slice clock pins"
  }
  set arrival [get_property [get_pins [lindex $slice_pins 0]] arrival_max_rise]
  figure tap_${quadrant}_ps [format %.1f $arrival]
  dict set taps $quadrant $arrival
}
if {[dict size $taps] != 4} {
  error "target_clock: found [dict size $taps] H-tree taps, need 4"
}
set tap_arrivals [lsort -real [dict values $taps]]
set spread [expr {[lindex $tap_arrivals end] - [lindex $tap_arrivals 0]}]
judge tap_spread_ps [format %.1f $spread] $target(tap_spread_ps) [expr {$spread <= $target(tap_spread_ps)}]

# BOTH LEVELS
# A slice is a timing view here, so its flops are reached at the tap's arrival plus the slice's own insertion at
# this corner, which its stage report gives as the least and greatest arrival at its flops. That insertion was
# timed with the slice's own clock driver, so the slew at the tap shifts it by a few picoseconds.
set handle [open $::env(TARGET_BLOCK_REPORT)]
set block_figures [read $handle]
close $handle
figure block_report $::env(TARGET_BLOCK_REPORT)
if {![regexp -line {^insertion_min_ps_slow (\S+)$} $block_figures -> block_min] ||
    ![regexp -line {^insertion_max_ps_slow (\S+)$} $block_figures -> block_max]} {
  error "target_clock: no slow-corner insertion in $::env(TARGET_BLOCK_REPORT)"
}
figure spine_flops [llength $arrivals]
figure spine_insertion_min_ps [format %.1f $earliest]
figure spine_insertion_max_ps [format %.1f $latest]
figure slice_insertion_min_ps $block_min
figure slice_insertion_max_ps $block_max
set levels_min [expr {min($earliest, [lindex $tap_arrivals 0] + $block_min)}]
set levels_max [expr {max($latest, [lindex $tap_arrivals end] + $block_max)}]
figure levels_insertion_min_ps [format %.1f $levels_min]
judge levels_insertion_max_ps [format %.1f $levels_max] $target(insertion_ps) \
  [expr {$levels_max <= $target(insertion_ps)}]
set skew [expr {$levels_max - $levels_min}]
judge levels_skew_ps [format %.1f $skew] $target(levels_skew_ps) [expr {$skew <= $target(levels_skew_ps)}]
finish
