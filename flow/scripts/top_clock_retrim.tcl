source $::env(FLOW_SCRIPTS)/clock_tree_util.tcl
source $::env(FLOW_SCRIPTS)/top_clock_groups.tcl

# SPINE CLOCK TRIM ON GLOBAL ROUTES
# The groups were trimmed on wires estimated from placement, and the tree's routed wires then moved their means
# by up to 40 ps against each other, which showed as hold misses on the port registers at FF. Here each group is
# trimmed again on the global routes: a late group loses delay cells, an early one gains them.
set block [ord::get_db_block]
set target [trim_target]
set tolerance [expr {$::env(TOP_CLOCK_TRIM_TOLERANCE)}]

# One delay cell's share, from the cells that the first trim put in
set delays {}
foreach inst [$block getInsts] {
  if {[string match clock_trim_* [$inst getName]]} {
    set name [$inst getName]
    lappend delays [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
  }
}
if {![llength $delays]} {
  error "spine clock retrim: no delay cells from the first trim"
}
set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

# A register of each group, to find the group's root again after a cell goes
set members [dict create]
foreach pin [register_clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set root [group_root $inst]
  if {$root ne "" && ![dict exists $members [$root getName]]} {
    dict set members [$root getName] $inst
  }
}

global_route -start_incremental
set removed 0
set added 0
set before [dict values [group_means]]
dict for {name mean} [group_means] {
  set count [expr {int(round(abs($mean - $target) / $step))}]
  if {abs($mean - $target) <= $tolerance || $count == 0} {
    continue
  }
  set net [$block findNet $name]
  if {$mean > $target} {
    for {set cell 0} {$cell < $count} {incr cell} {
      set driver [[net_driver $net] getInst]
      if {![string match clock_trim_* [$driver getName]]} {
        break
      }
      set cell_list [get_cells [$driver getName]]
      if {[llength $cell_list] != 1} {
        error "spine clock retrim: no single cell [$driver getName]"
      }
      unset_dont_touch $cell_list
      remove_buffers $cell_list
      set net [group_root [dict get $members $name]]
      incr removed
    }
  } else {
    set driver [[net_driver $net] getInst]
    set held [string match clock_*_buffer [$driver getName]]
    if {$held} {
      unset_dont_touch [get_cells [$driver getName]]
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_CELL) -net [$net getName] \
        -buffer_name clock_trim_route_${added} -net_name clock_trim_route_${added}
      set_dont_touch [get_cells clock_trim_route_${added}]
      set net [[[$block findInst clock_trim_route_${added}] findITerm Y] getNet]
      incr added
    }
    if {$held} {
      set_dont_touch [get_cells [$driver getName]]
    }
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set after [dict values [group_means]]
puts [format "spine clock retrim: target %.1f ps, a delay cell %.1f ps, %d removed and %d added, group means %.1f to %.1f ps before, %.1f to %.1f ps after" \
        $target $step $removed $added [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
        [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
