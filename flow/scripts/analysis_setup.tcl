# SETUP BY ENDPOINT CLASS
# One mode and one corner a session, on the netlist and parasitics that the top's sign-off run exported.
set_thread_count $::env(ANALYSIS_THREADS)

foreach input [list $::env(ANALYSIS_DB) $::env(ANALYSIS_SPEF) {*}$::env(ANALYSIS_SDC)] {
  if {![file exists $input]} {
    error "analysis: no $input"
  }
}

foreach pattern $::env(ANALYSIS_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_verilog $::env(ANALYSIS_DB)
if {![link_design -no_black_boxes $::env(ANALYSIS_TOP)]} {
  error "analysis: a cell of $::env(ANALYSIS_DB) has no Liberty view"
}

# The port delays count from the register nearest the tree's mean arrival, so the wires come before the SDC.
read_spef $::env(ANALYSIS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(ANALYSIS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set report [open $::env(ANALYSIS_OUT) w]
puts $report "netlist $::env(ANALYSIS_DB)"
puts $report "parasitics $::env(ANALYSIS_SPEF)"
puts $report "sdc $::env(ANALYSIS_SDC)"
puts $report "corner $::env(ANALYSIS_CORNER)"

proc figure {key args} {
  if {[string match *:* $key]} {
    error "analysis: key $key holds a colon"
  }
  set values {}
  foreach value $args {
    if {![string is integer -strict $value] && [string is double -strict $value]} {
      set value [format %.1f $value]
    }
    lappend values $value
  }
  puts $::report "$key [join $values " "]"
}

# PARASITICS
# Drivers with loads but no wires. A SPEF of another design or another export leaves thousands.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  } elseif {![llength [get_pins -quiet -filter "direction == input" -of_objects [$object instance]]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -filter "direction == input" -of_objects $net]]} {
    lappend unannotated $name
  }
}
figure unannotated_loaded_drivers [llength $unannotated]
if {[llength $unannotated]} {
  close $report
  error "analysis: [llength $unannotated] loaded drivers have no parasitics in $::env(ANALYSIS_SPEF),\
    such as [lrange $unannotated 0 4]"
}

# ENDPOINT CLASSES
# The worst path to every constrained endpoint, sorted by the kind of check at its end. Slice pins stand for the
# slices' port registers, whose checks their views carry.

# The SDC's max delay to the reset pins ends there as a plain path delay, which counts with recovery.
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

proc endpoint_class {end} {
  set pin [get_property $end endpoint]
  if {[$end is_output_delay]} {
    return output
  }
  if {[$end is_latch_check]} {
    return latch
  }
  if {[$end check_role] eq "recovery" || [dict exists $::async_pins [get_full_name $pin]]} {
    return recovery
  }
  if {[$pin is_top_level_port]} {
    return other
  }
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    return slice_pin
  }
  if {[$end is_gated_clock] || [get_property $inst is_clock_gate]} {
    return clock_gate
  }
  return flop
}

set classes {flop slice_pin clock_gate output recovery latch other}
foreach class $classes {
  set count($class) 0
}
set latch_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint] {
  set class [endpoint_class $end]
  incr count($class)
  set slack [get_property $end slack]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name [get_property $end endpoint]] \
                         [get_full_name [get_property $end startpoint]]]
  }
  if {$class eq "latch"} {
    lappend latch_ends [get_property $end endpoint]
  }
}
if {!$count(flop) || !$count(output)} {
  close $report
  error "analysis: no setup check at a flop or an output port"
}

set without_latches none
foreach class $classes {
  figure setup_${class}_endpoints $count($class)
  if {!$count($class)} {
    continue
  }
  figure setup_${class}_ps {*}$worst($class)
  if {$class ni {latch recovery other} && ($without_latches eq "none" || [lindex $worst($class) 0] < $without_latches)} {
    set without_latches [lindex $worst($class) 0]
  }
}
figure setup_without_latches_ps $without_latches

set paths_file [file rootname $::env(ANALYSIS_OUT)]_paths.txt
set handle [open $paths_file w]
foreach class {flop slice_pin output} {
  if {$count($class)} {
    with_output_to_variable text {
      report_checks -to [lindex $worst($class) 1] -path_delay max -format full_clock_expanded -digits 1
    }
    puts $handle $text
  }
}
close $handle

# TIME BORROWED BY THE LATCHES
# The timer keeps the borrowed time out of its path objects, so it is read from each latch's path report. A report
# without the borrowing section, or with fewer paths than latches, stops the session.
set borrowing 0
set borrow_max 0
if {[llength $latch_ends]} {
  with_output_to_variable text {
    report_checks -to $latch_ends -path_delay max -group_path_count [llength $latch_ends] -endpoint_path_count 1 \
      -format full -digits 3
  }
  set blocks [lrange [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] 1 end]
  if {[llength $blocks] != [llength $latch_ends]} {
    close $report
    error "analysis: [llength $blocks] latch paths reported for [llength $latch_ends] latches"
  }
  set latches_file [file rootname $::env(ANALYSIS_OUT)]_latches.txt
  set handle [open $latches_file w]
  foreach block $blocks {
    if {![regexp {Endpoint: (\S+)} $block -> latch]
        || ![regexp {\n\s*actual time borrow\s+(-?[0-9.]+)} $block -> borrow]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $block -> slack]} {
      close $handle
      close $report
      error "analysis: no time borrowed in the report of the path [lindex [split $block \n] 0]"
    }
    puts $handle "$latch slack_ps $slack borrow_ps $borrow"
    if {$borrow > 0} {
      incr borrowing
    }
    if {$borrow > [lindex $borrow_max 0]} {
      set borrow_max [list $borrow $latch]
    }
  }
  close $handle
}
figure latches_borrowing $borrowing
figure latch_borrow_max_ps {*}$borrow_max
if {$borrowing} {
  with_output_to_variable text {
    report_checks -to [get_pins [lindex $borrow_max 1]/D] -path_delay max -format full_clock_expanded -digits 1
  }
  set handle [open $paths_file a]
  puts $handle $text
  close $handle
}

# Time borrowed at a latch is taken from the paths that leave it.
set from_latches [all_registers -level_sensitive -output_pins]
set leaving [lindex [find_timing_paths -from $from_latches -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                       -sort_by_slack] 0]
if {$leaving eq ""} {
  figure setup_from_latches_ps none
} else {
  figure setup_from_latches_ps [get_property $leaving slack] [get_full_name [get_property $leaving endpoint]]
}
close $report
