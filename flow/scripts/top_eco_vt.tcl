# THRESHOLD SWAP
# Setup ends that the repair leaves under ECO_VT_SETUP_MARGIN at the slow corner get the RVT cells of their worst
# path, the capturing register's too, swapped for the LVT cells of the same footprint. The swap needs no new wires.
# A swap is taken back if it does not better its end's setup slack, or if the hold slack at the fast corner of the
# paths through the swapped cells falls below both ECO_HOLD_MARGIN and what it was. The repair's parasitics are extracted again first, since swapped pins change only their loads.
proc vt_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
      set twin [[ord::get_db] findMaster ${stem}L]
      if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
        dict set cells [$inst getName] [list $inst [$inst getMaster] $twin]
      }
    }
  }
  return $cells
}

# The worst hold slack at the fast corner of the paths through the cells' outputs or into their registers.
proc vt_local_hold {cells} {
  set worst 1e9
  dict for {name entry} $cells {
    set inst [lindex $entry 0]
    set sequential [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal]} {
        set paths [find_timing_paths -path_delay min -corner fast -through $pin]
      } elseif {$sequential && [[$iterm getMTerm] getName] ne "CLK"} {
        set paths [find_timing_paths -path_delay min -corner fast -to $pin]
      } else {
        continue
      }
      foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

proc vt_worst_hold {} {
  return [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
}

proc vt_end_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
}

set vt_margin [expr {$::env(ECO_VT_SETUP_MARGIN)}]
set vt_swapped 0
set vt_undone 0
# Latches that borrow time end with no slack and are left out.
set vt_ends {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $vt_margin] {
  set end_inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
  if {$end_inst eq "NULL" || ![regexp {^D[HL]L} [[$end_inst getMaster] getName]]} {
    lappend vt_ends $path
  }
}
puts [format "threshold swap: %d setup ends under %.1f ps at the slow corner, worst hold at the fast corner %.2f ps" \
        [llength $vt_ends] $vt_margin [vt_worst_hold]]
foreach path $vt_ends {
  set end [get_full_name [get_property $path endpoint]]
  set before_setup [vt_end_slack $end]
  set cells [vt_path_cells $path]
  if {![dict size $cells]} {
    puts "threshold swap: $end has no RVT cell on its worst path"
    continue
  }
  set before_hold [vt_local_hold $cells]
  dict for {name entry} $cells {
    [lindex $entry 0] swapMaster [lindex $entry 2]
  }
  set after_setup [vt_end_slack $end]
  set after_hold [vt_local_hold $cells]
  if {$after_hold < min($before_hold, $::env(ECO_HOLD_MARGIN)) || $after_setup <= $before_setup} {
    dict for {name entry} $cells {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    incr vt_undone
    set verdict "taken back"
  } else {
    incr vt_swapped [dict size $cells]
    set verdict "kept"
  }
  puts [format "threshold swap: %s, %d cells, setup %.2f to %.2f ps, hold there %.2f to %.2f ps, %s" $end \
          [dict size $cells] $before_setup $after_setup $before_hold $after_hold $verdict]
}
puts [format "threshold swap: %d cells swapped, %d ends taken back; worst setup at the slow corner %.2f ps, worst hold at the fast corner %.2f ps" \
        $vt_swapped $vt_undone [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack] [vt_worst_hold]]
