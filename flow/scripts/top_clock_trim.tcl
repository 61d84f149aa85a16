source $::env(FLOW_SCRIPTS)/clock_tree_util.tcl
source $::env(FLOW_SCRIPTS)/top_clock_groups.tcl

# SPINE CLOCK TRIM
# The spine's registers fall into groups behind one clock gate or one delay chain, and the tree builder balances
# each group on its own. A group whose mean arrival comes early of the slices' registers gets delay cells after its
# root, one a round. A late group is only reported.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set target [trim_target]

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

# PCLK TREE RULE
# The register bank's pclk tree, gated branches included, drops the double spacing that the tree builder gives to
# its upper nets. Those nets crowded M6 and M7 at the spine's west edge, overflowed there and pushed the
# north-west leg of the H-tree 10 um off its column. A 10 ns clock does not need the rule.
set queue [list [[$block findBTerm pclk] getNet]]
set seen [dict create]
set cleared 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || !([is_buffer_master $master] || [string match ICG* [$master getName]])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "pclk tree: $cleared of [dict size $seen] nets lose the double spacing"

source $::env(FLOW_SCRIPTS)/post_cts.tcl
