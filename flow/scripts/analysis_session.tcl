# ANALYSIS SESSION
# One level and one corner a session. Wires come from the SPEF given, or are extracted here.
source $::env(FLOW_SCRIPTS)/clock_tree_util.tcl
set_thread_count $::env(ANALYSIS_THREADS)

foreach pattern $::env(ANALYSIS_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(ANALYSIS_DB)
foreach sdc $::env(ANALYSIS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {$::env(ANALYSIS_SPEF) ne ""} {
  read_spef $::env(ANALYSIS_SPEF)
} else {
  # Extracted wires reach timing only through a SPEF, so the extraction is written beside the report and read back.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(ANALYSIS_OUT)].spef
  write_spef $spef
  read_spef $spef
}

set corner $::env(ANALYSIS_CORNER)
set report [open $::env(ANALYSIS_OUT) w]
puts $report "database $::env(ANALYSIS_DB)"
puts $report "corner $corner"
puts $report "parasitics [expr {$::env(ANALYSIS_SPEF) eq "" ? "extracted in session" : $::env(ANALYSIS_SPEF)}]"

# Every key-value line goes to the report, and a key may not hold a colon.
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

proc unannotated_count {} {
  with_output_to_variable text {
    report_parasitic_annotation
  }
  if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
    return $count
  }
  return 0
}

# Worst slack of the paths that end at the given instances or pins, or "none" where no path ends there.
proc worst_slack_to {endpoints delay} {
  if {![llength $endpoints]} {
    return none
  }
  set worst none
  foreach path [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Instances whose names, without escapes, match a pattern, grouped by the pattern's first capture if it has one.
proc cells_matching {pattern} {
  set found [dict create]
  foreach cell [get_cells *] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp $pattern $name -> group]} {
      dict lappend found [expr {$group eq "" ? "all" : $group}] $cell
    }
  }
  return $found
}
