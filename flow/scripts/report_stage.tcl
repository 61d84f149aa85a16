# STAGE REPORT AT ONE CORNER
# One corner a session, so that no corner's delays leak into another's. Wires are estimated from placement or
# global routes, and extracted once the level is routed.
source $::env(FLOW_SCRIPTS)/clock_tree_util.tcl

foreach pattern $::env(REPORT_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $::env(REPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $::env(REPORT_OUT)].spef
    write_spef $spef
    read_spef $spef
  }
}

# SLACK
set report [open $::env(REPORT_OUT) w]
set corner $::env(REPORT_CORNER)
puts $report [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max]]
puts $report [format "setup_tns_ps_%s %.1f" $corner [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min]]
puts $report [format "hold_tns_ps_%s %.1f" $corner [sta::total_negative_slack -min]]

# CLOCK TREE
set arrivals [lmap pin [register_clock_pins] {get_property $pin arrival_max_rise}]
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "insertion_min_ps_%s %.1f" $corner [lindex $arrivals 0]]
puts $report [format "insertion_mean_ps_%s %.1f" $corner $mean]
puts $report [format "insertion_max_ps_%s %.1f" $corner [lindex $arrivals end]]
puts $report [format "skew_ps_%s %.1f" $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
set memory_offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend memory_offsets [expr {[pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"] - $mean}]
    }
  }
}
if {[llength $memory_offsets]} {
  set memory_offsets [lsort -real $memory_offsets]
  puts $report [format "memory_lead_ps_%s %.1f to %.1f" $corner \
                  [expr {-[lindex $memory_offsets end]}] [expr {-[lindex $memory_offsets 0]}]]
}

# TAPS AND BOTH LEVELS
# At the top each slice's clock pin is a tap of the H-tree. Its arrival plus the slice's own insertion at this
# corner, read from the slice's report, gives insertion and skew across both levels.
if {[info exists ::env(BLOCK_REPORT)]} {
  set handle [open $::env(BLOCK_REPORT)]
  set block_figures [read $handle]
  close $handle
  regexp "insertion_min_ps_$corner (\\S+)" $block_figures -> block_min
  regexp "insertion_max_ps_$corner (\\S+)" $block_figures -> block_max
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend taps [pin_arrival "[$inst getName]/clk"]
    }
  }
  set taps [lsort -real $taps]
  set earliest [expr {min([lindex $arrivals 0], [lindex $taps 0] + $block_min)}]
  set latest [expr {max([lindex $arrivals end], [lindex $taps end] + $block_max)}]
  puts $report [format "tap_arrival_ps_%s %s" $corner [join [lmap tap $taps {format %.1f $tap}] " "]]
  puts $report [format "tap_spread_ps_%s %.1f" $corner [expr {[lindex $taps end] - [lindex $taps 0]}]]
  puts $report [format "block_insertion_ps_%s %.1f to %.1f" $corner $block_min $block_max]
  puts $report [format "levels_insertion_max_ps_%s %.1f" $corner $latest]
  puts $report [format "levels_skew_ps_%s %.1f" $corner [expr {$latest - $earliest}]]
}

set worst 0.0
foreach name [port_registers] {
  set offset [expr {[pin_arrival "$name/CLK"] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
puts $report [format "port_register_offset_ps_%s %.1f" $corner $worst]

# HOLD BUFFERS AND AREA
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $report "hold_buffers $hold_count"
puts $report [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -digits 1 > [file rootname $::env(REPORT_OUT)]_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $::env(REPORT_OUT)]_hold.txt
