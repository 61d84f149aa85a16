# SCAN STITCHING
# Chains are cut from the placed scan flops of each clock: bands from north to south with equal counts,
# then a serpentine through rows of each band. SCAN_CHAINS holds {clock port, chains, first port index} triples.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [expr {5.0 * $units}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port at the root of a clock pin's net, through gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm in {CLK A}} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitching: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock port, with their placed centres.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitching: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORT BUFFERS
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
  error "scan stitching: no scan_out buffer master"
}
set core [$block getCoreArea]

# A port's position moved inside the core, where the buffer can be legalized.
proc port_location {port core master} {
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

# A serpentine through the rows that a set of flops occupies, north to south.
proc serpentine {members row_height} {
  set rows {}
  foreach flop $members {
    dict lappend rows [expr {int([lindex $flop 2] / $row_height)}] $flop
  }
  set order {}
  set westward 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$westward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set westward [expr {!$westward}]
  }
  return $order
}

# CLOCK GROUPS
# With SCAN_ORDER = clock_group, the flops that will share a leaf tree follow each other in the chain: those
# behind one clock gate, and the ungated ones of each quadrant around the die's centre, which the top's H-tree
# feeds from separate taps. A link between two trees needs hold buffers for their skew, so only the few links
# between groups do.
proc clock_group {flop centre_x centre_y} {
  set inst [lindex $flop 0]
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [[$driver getInst] getName]
  } else {
    set x [lindex $flop 1]
    set y [lindex $flop 2]
    set name ungated
  }
  return [list [expr {$y > $centre_y ? "north" : "south"}] [expr {$x < $centre_x ? "west" : "east"}] $name $y]
}

set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location"}]
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

foreach {clock count first} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan stitching: no scan flops on clock $clock"
  }
  set members [lsort -integer -decreasing -index 2 [dict get $flops $clock]]
  if {$scan_order eq "clock_group"} {
    set groups {}
    foreach flop $members {
      lassign [clock_group $flop $die_centre_x $die_centre_y] half side name y
      dict lappend groups [list $half $side $name] $flop
      dict set group_y [list $half $side $name] $y
    }
    # Quadrants in the order NW, SW, SE, NE, so that the chain's ends meet the ports at the north edge; within
    # a quadrant, groups by their gate's height.
    set rank [dict create north_west 0 south_west 1 south_east 2 north_east 3]
    set keys {}
    foreach key [dict keys $groups] {
      lassign $key half side name
      lappend keys [list [dict get $rank ${half}_$side] [dict get $group_y $key] $key]
    }
    set descending [dict create 0 1 1 1 2 0 3 0]
    set members {}
    foreach quadrant {0 1 2 3} {
      set inside [lsearch -all -inline -index 0 $keys $quadrant]
      set inside [lsort -real -index 1 [expr {[dict get $descending $quadrant] ? "-decreasing" : "-increasing"}] $inside]
      foreach entry $inside {
        lappend members {*}[serpentine [dict get $groups [lindex $entry 2]] $row_height]
      }
    }
    puts "scan stitching: $clock flops in [dict size $groups] clock groups"
  }
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {$scan_order eq "clock_group"} {
      set order $band
    } else {
      set order [serpentine $band $row_height]
    }

    set index [expr {$first + $chain}]
    set net [net_of_port $block "scan_in\[$index\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # The scan output leaves its tie cell for a buffer after the chain's last flop. The flop's output can
    # also drive logic, and every switching port needs a buffer of its own.
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
      error "scan stitching: no port scan_out\[$index\]"
    }
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      set driver [driver_of $old]
      if {$driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 &&
          [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    lassign [port_location $port $core $buffer_master] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    puts "scan chain $index on $clock: [llength $order] flops"
  }
}

# Supply pins of the new buffers
global_connect
