# SPINE CLOCK GROUPS
# The spine's registers fall into groups behind one clock gate or one delay chain. Arrivals are the late rising
# ones at SS, in ps.

# The slices' mean tap arrival plus their own insertion: where the spine's groups should arrive.
proc trim_target {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend taps [pin_arrival "[$inst getName]/clk"]
    }
  }
  return [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $::env(TOP_CLOCK_SLICE_INSERTION)}]
}

# The net at the root of a register's group: a clock gate's output or a delay chain's end.
proc group_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master] || [string match clock_delay_* [$source getName]] ||
        [string match clock_trim_* [$source getName]]} {
      return $net
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc group_means {} {
  set groups [dict create]
  foreach pin [register_clock_pins] {
    set root [group_root [sta::sta_to_db_inst [$pin instance]]]
    if {$root ne ""} {
      dict lappend groups [$root getName] [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {name arrivals} $groups {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

