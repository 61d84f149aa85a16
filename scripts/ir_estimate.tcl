foreach pattern $::env(IR_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Sign-off's resistance for M8 and M9 (0.401 ohm a square), above the extraction rules' values.
set_layer_rc -layer M8 -resistance 1.0025E-02
set_layer_rc -layer M9 -resistance 1.0025E-02
set_thread_count $::env(THREADS)
file mkdir $::env(IR_OUT)

# POWER
# Each instance draws the power that a sign-off run lists in its instances.tsv, or else its power at the SDC's
# clocks and the default activity times IR_CELL_SCALE. The default activity reads high against a workload, so
# the scale carries the ratio seen on a level that has both. A macro draws the estimate given for its master
# on top, as in sign-off.
estimate_parasitics -placement
set listed [dict create]
if {[info exists ::env(IR_INSTANCE_POWER)] && $::env(IR_INSTANCE_POWER) ne ""} {
  set file [open $::env(IR_INSTANCE_POWER)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set listed [lindex $fields 0] [lindex $fields end]
  }
  close $file
  if {[dict size $listed] == 0} {
    error "ir_estimate: no instance power in $::env(IR_INSTANCE_POWER)"
  }
}
set extra [dict create {*}$::env(IR_MACRO_MW)]
set scale 1.0
if {[info exists ::env(IR_CELL_SCALE)] && $::env(IR_CELL_SCALE) ne ""} {
  set scale $::env(IR_CELL_SCALE)
}
set total_watts 0.0
set macro_watts 0.0
set unlisted 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $listed $name]} {
    set watts [dict get $listed $name]
  } else {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      continue
    }
    set watts [expr {[lindex [sta::instance_power $sta_inst [sta::cmd_corner]] 3] * $scale}]
    if {[dict size $listed] && $watts > 0.0} {
      incr unlisted
    }
  }
  if {[dict exists $extra $master]} {
    set watts [expr {$watts + [dict get $extra $master] / 1000.0}]
    set macro_watts [expr {$macro_watts + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
puts [format "macro_power_mw %.2f" [expr {1000.0 * $macro_watts}]]
puts [format "power_mw %.2f" [expr {1000.0 * $total_watts}]]
if {$unlisted} {
  puts "unlisted_instances $unlisted"
}

# DROP
# With a source prefix each net is fed at its own bumps, and otherwise at its supply pins, as a block is
# fed. The worst drop is read from the voltage at every instance pin.
set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
foreach {net ideal} [list VDD $volts VSS 0.0] {
  set voltage_file $::env(IR_OUT)/$net.voltage.csv
  set sources {}
  if {[info exists ::env(IR_VSRC_PREFIX)] && $::env(IR_VSRC_PREFIX) ne ""} {
    set sources [list -vsrc $::env(IR_VSRC_PREFIX)_$net.vsrc]
  }
  analyze_power_grid -net $net {*}$sources -voltage_file $voltage_file \
    -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv -error_file $::env(IR_OUT)/$net.errors.txt
  set file [open $voltage_file]
  gets $file
  set worst 0.0
  set pins 0
  while {[gets $file line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $ideal)}]
    if {$drop > $worst} {
      set worst $drop
    }
    incr pins
  }
  close $file
  if {$pins == 0} {
    error "ir_estimate: no pin voltages of $net in $voltage_file"
  }
  set pct [expr {100.0 * $worst / $volts}]
  puts [format "ir_drop_mv_%s %.2f" $net [expr {1000.0 * $worst}]]
  puts [format "ir_drop_pct_%s %.3f" $net $pct]
  if {$pct > $worst_pct} {
    set worst_pct $pct
  }
}
puts [format "ir_drop_pct %.3f" $worst_pct]
