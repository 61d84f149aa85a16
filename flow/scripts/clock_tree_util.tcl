# CLOCK TREE QUERIES
# Arrivals are the late rising ones, in ps, once parasitics are estimated or read.

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc is_buffer_master {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Clock pins of the rising-edge registers, memories and clock gates left out.
proc register_clock_pins {} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc register_mean_arrival {} {
  set total 0.0
  set pins [register_clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Nets of the tree below a root net, through buffers and inverters but not through clock gates.
proc clock_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_master [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer beside the memory drives its clock pins. Its input goes on the tree net that brings the memory closest to
# the target. The guess counts 25 ps for the buffer and 0.25 ps/um of wire from the net's driver at the slow corner;
# the best guesses are tried and the best measured arrival is kept.
proc hang_memory_clock {inst_name mterm_names nets target buffer_master index} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set memory [$block findInst $inst_name]
  set first [$memory findITerm [lindex $mterm_names 0]]
  lassign [iterm_centre $first] x y

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "memory_clock_buffer_$index"]
  $buffer setLocation [expr {$x - 2 * $units}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "memory_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach mterm_name $mterm_names {
    [$memory findITerm $mterm_name] connect $output
  }
  set input [$buffer findITerm A]

  set candidates {}
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_centre $driver] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
    if {[string match memory_clock_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend candidates [list [expr {abs($arrival + 25.0 + 0.25 * $distance - $target)}] $net]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
    set net [lindex $candidate 1]
    $input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival "$inst_name/[lindex $mterm_names 0]"]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net]
    }
    $input disconnect
  }
  $input connect [lindex $best 1]
  puts [format "memory clock %s on %s through %s at %.1f ps" $inst_name [[lindex $best 1] getName] \
          [$buffer getName] [lindex $best 0]]
}

# PORT REGISTERS
# Registers that a port reaches through at most three gates, from inputs to D or SI, and from Q or QN to outputs.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
      continue
    }
    set nets [list $net]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {!$input || [[$iterm getMTerm] getName] in {D SI}} {
              dict set found [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict keys $found]
}

proc report_port_register_window {window} {
  set mean [register_mean_arrival]
  set worst 0.0
  set outside 0
  set registers [port_registers]
  foreach name $registers {
    set offset [expr {[pin_arrival "$name/CLK"] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $window} {
      incr outside
    }
  }
  puts [format "port registers: %d, worst %.1f ps from the mean %.1f ps, %d outside %.0f ps" \
          [llength $registers] $worst $mean $outside $window]
  return $outside
}
