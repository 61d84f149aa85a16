source $::env(FLOW_SCRIPTS)/clock_tree_util.tcl

# SPINE CLOCK TRIM
# The spine's registers fall into groups behind one clock gate or one delay chain, and the tree builder balances
# each group on its own. A group whose mean arrival comes early of the slices' registers gets delay cells after its
# root, one a round. A late group is only reported.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend taps [pin_arrival "[$inst getName]/clk"]
  }
}
set target [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $::env(TOP_CLOCK_SLICE_INSERTION)}]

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

set tolerance [expr {$::env(TOP_CLOCK_TRIM_TOLERANCE)}]
set added 0
for {set round 0} {$round < 16} {incr round} {
  set early 0
  dict for {name mean} [group_means] {
    if {$mean >= $target - $tolerance} {
      continue
    }
    # The H-tree's own buffers are held, and a held driver takes no buffer behind it.
    set driver [[net_driver [$block findNet $name]] getInst]
    set held [string match clock_*_buffer [$driver getName]]
    if {$held} {
      unset_dont_touch [get_cells [$driver getName]]
    }
    insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -net $name -buffer_name clock_trim_${added} \
      -net_name clock_trim_${added}
    if {$held} {
      set_dont_touch [get_cells [$driver getName]]
    }
    incr added
    incr early
  }
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}

# Repairs must keep the delay cells.
foreach inst [$block getInsts] {
  if {[string match clock_trim_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set late 0
set spread {}
dict for {name mean} [group_means] {
  lappend spread $mean
  if {$mean > $target + $tolerance} {
    incr late
  }
}
set spread [lsort -real $spread]
puts [format "spine clock trim: target %.1f ps, %d delay cells, group means %.1f to %.1f ps, %d groups late" \
        $target $added [lindex $spread 0] [lindex $spread end] $late]

source $::env(FLOW_SCRIPTS)/post_cts.tcl
