# FLAT TIMING ACROSS THE TOP AND ITS SLICES
# One mode and one corner a session, so that no corner's delays leak into another's.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag ${corner}_$mode
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set_thread_count $::env(FLAT_THREADS)

# LIBRARIES
foreach pattern $::env(FLAT_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}

# NETLISTS
# The slice's netlist is read once and serves every instance of it.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $::env(FLAT_TOP)]} {
  error "flat_timing: a cell of the netlists has no Liberty view"
}
set slices [lmap cell [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *] {get_full_name $cell}]
if {![llength $slices]} {
  error "flat_timing: $::env(FLAT_TOP) has no instance of $::env(FLAT_BLOCK)"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_BLOCK_SPEF)
}

# Drivers with loads but no parasitics, tie cells aside. A missing or foreign file leaves many.
proc unannotated_loaded_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set found {}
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
      lappend found $name
    }
  }
  return $found
}

# INTERIM CLOCK AT THE TOP
# A placed top has no clock tree, and its clock nets reach thousands of pins unbuffered. Until its tree is built
# they are taken as ideal to the slices' clock pins, and the spine's registers and clock gates are clocked at the
# slices' mean register insertion with the slices' mean clock slew, as the taps and delay chains are laid out to
# clock them. The insertion and slew are measured here, at this corner.
proc clock_network {port} {
  set arcs {}
  set sinks {}
  set taps {}
  set cells {}
  set drivers [list [list [get_ports $port] 0]]
  while {[llength $drivers]} {
    lassign [lindex $drivers 0] driver gated
    set drivers [lrange $drivers 1 end]
    foreach load [get_pins -quiet -filter "direction == input" -of_objects [get_nets -of_objects $driver]] {
      if {[lindex [split [get_full_name $load] /] 0] in $::slices} {
        lappend taps [list $driver $load]
        continue
      }
      set inst [$load instance]
      if {[get_property $inst is_clock_gate]} {
        lappend cells [list $load [get_pins -filter "direction == output" -of_objects $inst]]
        lappend [expr {$gated ? "arcs" : "sinks"}] [list $driver $load]
        lappend drivers [list [lindex $cells end 1] 1]
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        lappend cells [list $load [get_pins -filter "direction == output" -of_objects $inst]]
        lappend arcs [list $driver $load]
        lappend drivers [list [lindex $cells end 1] $gated]
      } else {
        lappend [expr {$gated ? "arcs" : "sinks"}] [list $driver $load]
      }
    }
  }
  return [list $arcs $sinks $taps $cells]
}

proc assign_net_delay {pairs delay} {
  foreach pair $pairs {
    set_assigned_delay -net -from [lindex $pair 0] -to [lindex $pair 1] $delay
  }
}

# Mean insertion and clock slew of the slices' rising-edge registers, memories and clock gates left out.
proc slice_clock_means {slices clock} {
  set insertion 0.0
  set slew 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [get_property [$pin instance] is_clock_gate]} {
      continue
    }
    if {[lindex [split [get_full_name $pin] /] 0] ni $slices} {
      continue
    }
    set midway [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set insertion [expr {$insertion + $midway}]
    set slew [expr {$slew + [get_property $pin slew_max_rise]}]
    incr count
  }
  if {!$count} {
    error "flat_timing: no register of the slices is clocked by [get_name $clock]"
  }
  return [list [expr {$insertion / $count}] [expr {$slew / $count}]]
}

set figures {}
set top_clock $::env(FLAT_TOP_CLOCK)
switch $top_clock {
  propagated {}
  matched {
    set networks {}
    foreach port $::env(FLAT_CLOCK_PORTS) {
      lassign [clock_network $port] arcs sinks taps cells
      dict set networks $port [list $arcs $sinks $taps $cells]
      assign_net_delay [concat $arcs $sinks $taps] 0
      foreach cell $cells {
        set_assigned_delay -cell -from [lindex $cell 0] -to [lindex $cell 1] 0
      }
    }

    # A first pass with a nominal slew gives the slices' own slew, and the second pass their insertion with it.
    create_clock -name flat_probe -period 1000 [get_ports [lindex $::env(FLAT_CLOCK_PORTS) 0]]
    set_propagated_clock [get_clocks flat_probe]
    set clock_slew 20.0
    foreach pass {1 2} {
      dict for {port network} $networks {
        lassign $network arcs sinks taps cells
        set pins [get_ports $port]
        foreach pair [concat $arcs $sinks $taps] {
          lappend pins [lindex $pair 1]
        }
        foreach cell $cells {
          lappend pins [lindex $cell 1]
        }
        set_assigned_transition $clock_slew $pins
      }
      lassign [slice_clock_means $slices [get_clocks flat_probe]] insertion clock_slew
    }
    delete_clock [get_clocks flat_probe]

    lassign [dict get $networks [lindex $::env(FLAT_CLOCK_PORTS) 0]] arcs sinks
    assign_net_delay $sinks $insertion
    lappend figures [list matched_insertion_ps [format %.1f $insertion]]
    lappend figures [list matched_clock_slew_ps [format %.1f $clock_slew]]
    lappend figures [list matched_spine_sinks [llength $sinks]]
  }
  default {
    error "flat_timing: FLAT_TOP_CLOCK must be propagated or matched, not $top_clock"
  }
}

# CONSTRAINTS
# The SDC's port budgets count from the registers' mean clock arrival, which follows the tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints name no memory, because the top has none of its own. Flat, the slices' memories keep the
# 10% derate that the slice's constraints give them for their typical-only view.
set memories [get_lib_cells -quiet [lmap name $::env(FLAT_MEMORIES) {string cat */ $name}]]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# The SDC's loads come after the top's parasitics, which are read again so that the output nets count them.
read_spef $::env(FLAT_TOP_SPEF)
set unannotated [unannotated_loaded_drivers]

# SLACK
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]

# BOUNDARY PINS
# Every slice pin but the clock, with the leaf pins inside the slice that its net joins: the loads of an input and
# the driver of an output.
set boundary {}
set leaves [dict create]
foreach slice $slices {
  foreach pin [get_pins -filter "name != clk" $slice/*] {
    lappend boundary $pin
    if {[get_property $pin direction] eq "input"} {
      set near [get_pins -quiet -filter "direction == input" [get_fanout -from $pin -pin_levels 1]]
    } else {
      set near [get_pins -quiet -filter "direction == output" [get_fanin -to $pin -pin_levels 1]]
    }
    dict set leaves $pin [lsearch -all -inline -not [lmap leaf $near {
      expr {[lindex [split [get_full_name $leaf] /] 0] eq $slice ? $leaf : ""}
    }] ""]
  }
}
set top_ports [dict create]
foreach port [get_ports *] {
  dict set top_ports [get_full_name $port] 1
}

proc owner {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::slices} {
    return $head
  }
  if {[dict exists $::top_ports $name]} {
    return port
  }
  return spine
}

proc category {start end} {
  set from [owner $start]
  set to [owner $end]
  if {$from eq "port" || $to eq "port"} {
    return port_slice
  }
  if {$from eq "spine"} {
    return [expr {$to eq "spine" ? "through_slice" : "spine_to_slice"}]
  }
  return [expr {$to eq "spine" ? "slice_to_spine" : "slice_to_slice"}]
}

# BOUNDARY PATHS
# Each slice pin is searched alone, for the worst path to every endpoint that it reaches. The timer keeps no more
# than 1,023 path ends of one search readable, and reads the points of a path unreliably, so the pin's own time is
# taken from its leaf pins: the latest arrival at an input's loads, the earliest required time at an output's driver.
set records [dict create max {} min {}]
set crossings [dict create]
foreach side {max min} {
  foreach pin $boundary {
    if {![llength [dict get $leaves $pin]] || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] < 2} {
      continue
    }
    set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1000 -endpoint_path_count 1 \
                -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set direction [get_property $pin direction]
    set worst ""
    foreach end $ends {
      set from [get_property $end startpoint]
      set to [get_property $end endpoint]
      set slack [get_property $end slack]
      set kind [category [get_full_name $from] [get_full_name $to]]
      dict lappend records $side [list $slack $kind [get_full_name $from] [get_full_name $to] $pin $from $to]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $kind [get_name [get_property $end endpoint_clock]]]
      }
    }
    lassign $worst slack kind capture
    set times [lmap leaf [dict get $leaves $pin] {
      get_property $leaf [expr {$direction eq "input" ? "arrival_$side" : "required_$side"}]
    }]
    if {![llength $times]} {
      continue
    }
    set time [expr {$direction eq "input" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
    dict set crossings [list $side [get_name [$pin instance]] [get_name $pin]] \
      [list $direction $kind $slack $time $capture]
  }
}

# MEAN INSERTION OF EACH SLICE
# Port budgets count from the slice's mean register arrival, so the shares are taken against it.
set core_clock [get_clocks [lindex $::env(FLAT_CLOCK_PORTS) 0]]
set slice_insertion [dict create]
foreach slice $slices {
  dict set slice_insertion $slice [lindex [slice_clock_means [list $slice] $core_clock] 0]
}

# FIGURES
proc ns {ps} {
  return [format %.3f [expr {$ps / 1000.0}]]
}

lappend figures [list flat_mode $mode] [list flat_corner $corner] [list slices [llength $slices]]
set parasitics $::env(FLAT_TOP_PARASITICS)
set interim [expr {$parasitics ne "extraction" || $top_clock ne "propagated"}]
lappend figures [list top_parasitics [expr {$parasitics eq "extraction" ? $parasitics : "estimate_$parasitics"}]]
lappend figures [list top_clock $top_clock] [list interim $interim]
lappend figures [list unannotated_drivers [llength $unannotated]]
lappend figures [list setup_${tag}_ns [ns $setup_worst]] [list hold_${tag}_ns [ns $hold_worst]]

set failed {}
if {[llength $unannotated]} {
  lappend failed parasitics
}
if {$setup_worst < 0} {
  lappend failed setup_overall
}
if {$hold_worst < 0} {
  lappend failed hold_overall
}
set pairs [dict create]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [dict create]
  set violations 0
  foreach record [dict get $records $side] {
    lassign $record slack kind start finish
    dict set pairs $kind [list $start $finish] 1
    set group [expr {$kind eq "port_slice" ? "port_slice" : "slice_spine"}]
    if {$group eq "slice_spine" && $slack < 0} {
      incr violations
    }
    foreach name [list $kind $group] {
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  if {![dict exists $worst slice_spine]} {
    error "flat_timing: no $check path crosses a slice boundary"
  }
  foreach name {slice_spine slice_to_spine spine_to_slice slice_to_slice through_slice port_slice} {
    if {[dict exists $worst $name]} {
      lappend figures [list ${check}_${tag}_${name}_ns [ns [dict get $worst $name]]]
    }
  }
  lappend figures [list boundary_${check}_violations $violations]
  if {$violations} {
    lappend failed ${check}_slice_spine
  }
}
set total 0
foreach kind {slice_to_spine spine_to_slice slice_to_slice through_slice} {
  set count [expr {[dict exists $pairs $kind] ? [dict size [dict get $pairs $kind]] : 0}]
  lappend figures [list boundary_paths_$kind $count]
  incr total $count
}
lappend figures [list boundary_paths $total]
set untimed 0
foreach pin $boundary {
  if {![dict exists $crossings [list max [get_name [$pin instance]] [get_name $pin]]] &&
      ![dict exists $crossings [list min [get_name [$pin instance]] [get_name $pin]]]} {
    incr untimed
  }
}
lappend figures [list boundary_pins [llength $boundary]] [list boundary_pins_untimed $untimed]

# SCAN ENABLE
# The tester changes scan_en between shift and capture, so the shift mode must time it to the scan enable of
# every scan flop and clock gate (their SE pins), in the slices too.
if {$mode eq "shift"} {
  set enable_pins [get_pins -hierarchical */SE]
  lappend figures [list scan_enable_pins [llength $enable_pins]]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -endpoint_path_count 1 \
                 -group_path_count [llength $enable_pins] -sort_by_slack]
    set ends [dict create]
    foreach path $paths {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    lappend figures [list scan_enable_${check}_pins [dict size $ends]]
    if {![llength $paths]} {
      lappend failed scan_enable_${check}_untimed
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend figures [list scan_enable_${check}_ns [ns $slack]]
    if {[dict size $ends] < [llength $enable_pins]} {
      lappend failed scan_enable_${check}_partly_timed
    }
    if {$slack < 0} {
      lappend failed scan_enable_${check}
    }
  }
}

lappend figures [list flat_timing [expr {[llength $failed] ? "fail" : "pass"}]]
lappend figures [list failed_checks [expr {[llength $failed] ? [join $failed ,] : "none"}]]

set report [open $out_dir/flat_$tag.txt w]
foreach figure $figures {
  puts $report [join $figure " "]
  puts [join $figure " "]
}
close $report

# PORT SHARES
# For each slice pin, the worst boundary path through it: arrival at an input's first load or required time at an
# output's driver, in ps, with the slice's mean register insertion and the capture clock's period.
set shares [open $out_dir/boundary_pins_$tag.txt w]
puts $shares "# side slice port direction category slack_ps time_ps insertion_ps period_ps"
foreach key [lsort [dict keys $crossings]] {
  lassign $key side slice port
  lassign [dict get $crossings $key] direction kind slack time capture
  set capture_period [get_property [get_clocks $capture] period]
  puts $shares [format "%s %s %s %s %s %.1f %.1f %.1f %.1f" $side $slice $port $direction $kind $slack $time \
                  [dict get $slice_insertion $slice] $capture_period]
}
foreach pin $boundary {
  set key [list [get_name [$pin instance]] [get_name $pin]]
  if {![dict exists $crossings [list max {*}$key]] && ![dict exists $crossings [list min {*}$key]]} {
    puts $shares "untimed [lindex $key 0] [lindex $key 1] [get_property $pin direction]"
  }
}
close $shares

# INTERFACES AND TAPS
# Worst setup and hold slack of each slice's interfaces in each direction, the interface named by the first word of
# its ports, and each slice's clock arrival at its clk pin. Paths from the top's ports are left out.
proc interface {port} {
  set head [lindex [split $port _] 0]
  return [expr {$head in {rst scan test} ? "reset_scan" : $head}]
}

set interfaces [dict create]
foreach side {max min} {
  foreach record [dict get $records $side] {
    lassign $record slack kind start finish crossing
    if {$kind eq "port_slice"} {
      continue
    }
    set key [list [get_name [$crossing instance]] [interface [get_name $crossing]] $kind]
    set worst [expr {[dict exists $interfaces $key $side] ? [dict get $interfaces $key $side] : $slack}]
    dict set interfaces $key $side [expr {min($worst, $slack)}]
  }
}

set table [open $out_dir/interfaces_$tag.txt w]
puts $table "# slack slice interface direction setup_ps hold_ps"
foreach key [lsort [dict keys $interfaces]] {
  set row [dict get $interfaces $key]
  set shown [lmap side {max min} {
    expr {[dict exists $row $side] ? [format %.1f [dict get $row $side]] : "-"}
  }]
  puts $table "slack [join $key { }] [join $shown { }]"
}
puts $table "# tap slice late_ps early_ps"
foreach slice [lsort $slices] {
  set pin [get_pins $slice/clk]
  puts $table [format "tap %s %.1f %.1f" $slice [get_property $pin arrival_max_rise] \
                 [get_property $pin arrival_min_rise]]
}
close $table

# WORST BOUNDARY PATHS
set paths [open $out_dir/boundary_paths_$tag.rpt w]
puts $paths "Worst 50 slice-spine boundary paths, $mode mode, $corner corner"
if {$interim} {
  puts $paths "Interim: top parasitics $parasitics, top clock $top_clock"
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set listed {}
  set pairs [dict create]
  foreach record [lsort -real -index 0 [dict get $records $side]] {
    set pair [lrange $record 2 3]
    if {[lindex $record 1] ne "port_slice" && ![dict exists $pairs $pair] && [llength $listed] < 50} {
      dict set pairs $pair 1
      lappend listed $record
    }
  }
  puts $paths "\n[string toupper $check]\n"
  puts $paths [format "%10s  %-15s  %s" slack_ps category "startpoint -> endpoint"]
  foreach record $listed {
    lassign $record slack kind start finish
    puts $paths [format "%10.1f  %-15s  %s -> %s" $slack $kind $start $finish]
  }
  foreach record $listed {
    lassign $record slack kind start finish crossing from to
    with_output_to_variable text {
      report_checks -path_delay $side -from $from -through $crossing -to $to -format full_clock -digits 1
    }
    puts $paths "\n$text"
  }
}
close $paths

# WORST PATHS OVERALL
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $out_dir/worst_paths_$tag.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $out_dir/worst_paths_$tag.rpt

if {[llength $failed]} {
  puts "flat_timing: failed [join $failed {, }]"
  exit 1
}
