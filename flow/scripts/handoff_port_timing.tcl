set_thread_count $::env(HANDOFF_THREADS)
set ::env(VIEW_WITHOUT_DRIVERS) 1
foreach pattern $::env(HANDOFF_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)

# CONSTRAINTS AND PARASITICS
# The SDC is read before the tree is declared built, so that port delays count from the clock's edge at the slice's
# clock port and no reconvergence credit enters the port figures.
read_sdc $::env(HANDOFF_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The worst path through one port. A path from an input port to an output port has no check in the model.
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  if {[$end is_output_delay] && [get_property [get_property $end startpoint] is_port]} {
    error "port timing: a path runs from port to port ($args)"
  }
  return $end
}

# A path that starts or ends at a memory rests on the memories' typical view.
proc origin {pins} {
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(HANDOFF_MEMORIES)} {
      return memory
    }
  }
  return register
}

proc start_arrival {end} {
  return [get_property [lindex [get_property $end points] 0] arrival]
}

proc capture_time {end} {
  return [sta::time_sta_ui [$end target_clk_time]]
}

set data_ports [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]]
set clock_ports [lmap object [all_inputs] {
  expr {[get_full_name $object] in $data_ports ? [continue] : $object}
}]
set internal_starts [all_registers -clock_pins]
set internal_ends [all_registers -data_pins]
foreach memory $::env(HANDOFF_MEMORIES) {
  set cells [get_cells -hier -filter "ref_name == $memory"]
  if {[llength $cells]} {
    lappend internal_starts {*}[get_pins -of_objects $cells -filter "is_clock == true"]
    lappend internal_ends {*}[get_pins -of_objects $cells -filter "direction == input && is_clock == false"]
  }
}

set report [open $::env(HANDOFF_OUT) w]
puts $report "corner $::env(HANDOFF_CORNER)"
puts $report "database $::env(DB_IN)"
puts $report "parasitics $::env(HANDOFF_SPEF)"

# MINIMUM PERIOD
# The worst path between the slice's own registers and memories. The model's period keeps the setup uncertainty,
# unlike its port checks and arcs, so this comes first.
foreach {clock_slew data_slew} $::env(HANDOFF_SLEWS) {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew [get_ports $data_ports]
  set internal [find_timing_paths -from $internal_starts -to $internal_ends -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $internal] != 1} {
    error "port timing: no path between registers found"
  }
  set period [expr {[capture_time $internal] - [get_property $internal slack]}]
  set origins [list [get_property $internal startpoint] [get_property $internal endpoint]]
  foreach port $clock_ports {
    puts $report [format "period %s rise %g %g - %.3f %s" [get_full_name $port] $clock_slew $data_slew $period \
      [origin $origins]]
  }
}

# INPUT CHECKS
# Setup and hold constraints as the model states them, with the SDC's derates and no uncertainty, at each pair of
# slews on the clock port and the data ports.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {clock_slew data_slew} $::env(HANDOFF_SLEWS) {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew [get_ports $data_ports]
  foreach port $data_ports {
    foreach edge {rise fall} {
      set late [worst_end -${edge}_from [get_ports $port] -path_delay max]
      if {$late ne ""} {
        set data [expr {[get_property $late arrival] - [start_arrival $late]}]
        set capture [expr {[get_property $late required] - [capture_time $late]}]
        puts $report [format "setup %s %s %g %g - %.3f %s" $port $edge $clock_slew $data_slew \
          [expr {$data - $capture}] [origin [get_property $late endpoint]]]
      }
      set early [worst_end -${edge}_from [get_ports $port] -path_delay min]
      if {$early ne ""} {
        set data [expr {[get_property $early arrival] - [start_arrival $early]}]
        set capture [expr {[get_property $early required] - [capture_time $early]}]
        puts $report [format "hold %s %s %g %g - %.3f %s" $port $edge $clock_slew $data_slew \
          [expr {$capture - $data}] [origin [get_property $early endpoint]]]
      }
    }
  }
}

# CLOCK TO OUTPUT
# The model's arcs hold no derate, because the top derates them as it does its own cells, so the outputs are timed
# with every derate at 1, the memories' too. Launch is the clock's rising edge at time 0.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach memory $::env(HANDOFF_MEMORIES) {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$memory]
}
foreach {clock_slew data_slew} $::env(HANDOFF_SLEWS) {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew [get_ports $data_ports]
  foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        set end [worst_end -${edge}_to [get_ports $port] -path_delay $delay]
        if {$end ne ""} {
          puts $report [format "%s %s %s %g %g %.4f %.3f %s" $kind $port $edge $clock_slew $data_slew $load \
            [get_property $end arrival] [origin [get_property $end startpoint]]]
        }
      }
    }
  }
}
close $report
