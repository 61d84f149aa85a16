# SCAN STITCHING
# Chains are cut from the placed scan flops of each clock: bands from north to south with equal counts,
# then a serpentine through rows of each band. SCAN_CHAINS holds {clock port, chains, first port index} triples.
# With SCAN_BLOCK_CHAIN_FLOPS (the flops on each chain of a hardened block) set, every block chain is carried on
# from the block's scan output through a share of the flops of its clock near the block, so that all chains of a
# clock come out about equally long.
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
# feeds from separate taps. A lockup latch joins two groups.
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

# LOCKUP LATCHES
# Where a chain passes from one clock tree to another, a latch that is transparent while its clock is low takes the
# clock of the element before it. It holds that element's bit for half a period, so the next flop can be clocked
# later than the last one by up to that much without a hold miss.
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$::lockup_master eq "NULL"} {
  error "scan stitching: no lockup latch master"
}
set ::lockups 0

proc lockup {name clock_net net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  incr ::lockups
  return $output
}

# Links the flops of ORDER into chain INDEX from NET on and returns the net after the last one. PREVIOUS holds the
# clock group, clock net and location of the element before the first flop, or is empty.
set ::flop_groups [dict create]
proc link {index net order previous} {
  set latches 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set group [expr {[dict exists $::flop_groups $inst] ? [dict get $::flop_groups $inst] : ""}]
    if {[llength $previous] && $group ne "" && $group ne [lindex $previous 0]} {
      lassign $previous previous_group clock_net location
      set net [lockup "scan_lockup_${index}_$latches" $clock_net $net $location]
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net [ord::get_db_block] $inst]
    set previous [list $group [[$inst findITerm CLK] getNet] [lrange $flop 1 2]]
  }
  return $net
}

# The scan output leaves its tie cell for a buffer after the chain's last flop. The flop's output can also drive
# logic, and every switching port needs a buffer of its own.
proc finish {index net} {
  set block [ord::get_db_block]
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
  set buffer [odb::dbInst_create $block $::buffer_master "scan_out_buffer_$index"]
  lassign [port_location $port [$block getCoreArea] $::buffer_master] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
}
set ::buffer_master $buffer_master

set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "location"}]
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rank [dict create north_west 0 south_west 1 south_east 2 north_east 3]

# BLOCK CHAINS
# Each scan output of a hardened block reaches one scan output of the top through port buffers. The buffers go,
# and the block's output net is left to start the rest of the chain. Entries are {quadrant, block, block chain,
# top chain, block output net} by clock port.
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAIN_FLOPS)]} {
  if {$scan_order ne "clock_group"} {
    error "scan stitching: block chains are carried on only with SCAN_ORDER = clock_group"
  }
  set hardened {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend hardened $inst
    }
  }
  foreach inst $hardened {
    set clock_pin [$inst findITerm clk]
    set clock [clock_root [$clock_pin getNet]]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [dict get $rank [expr {$y > $die_centre_y ? "north" : "south"}]_[expr {$x < $die_centre_x ? "west" : "east"}]]
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set start [$iterm getNet]
      set net $start
      set buffers {}
      while {1} {
        set loads {}
        foreach candidate [$net getITerms] {
          if {[$candidate isInputSignal]} {
            lappend loads $candidate
          }
        }
        if {[llength [$net getBTerms]] && ![llength $loads]} {
          break
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] ||
            ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          error "scan stitching: [$inst getName] scan_out\[$inner\] does not reach a scan output through buffers alone"
        }
        lappend buffers [[lindex $loads 0] getInst]
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      set port [lindex [$net getBTerms] 0]
      if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
        error "scan stitching: [$inst getName] scan_out\[$inner\] reaches port [$port getName]"
      }
      $port disconnect
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      dict lappend block_chains $clock [list $quadrant $inst $inner $index $start]
    }
  }
}

foreach {clock count first} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan stitching: no scan flops on clock $clock"
  }
  set members [lsort -integer -decreasing -index 2 [dict get $flops $clock]]
  if {$scan_order eq "clock_group"} {
    # UNIT QUADRANTS
    # SCAN_UNIT_QUADRANTS names units (regular expressions on instance names) whose ungated flops all go to one
    # quadrant, the one that holds their mean place, and so to one tap of the top's H-tree. A unit whose fence
    # straddles the die's centre lines otherwise has paths between its own flops on different taps, where the
    # clock's whole path below the crossing is on-chip variation that no common path removes.
    set unit_quadrant [dict create]
    if {[info exists ::env(SCAN_UNIT_QUADRANTS)]} {
      foreach pattern $::env(SCAN_UNIT_QUADRANTS) {
        set matched {}
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
          if {![regexp $pattern [[lindex $flop 0] getName]] ||
              [lindex [clock_group $flop $die_centre_x $die_centre_y] 2] ne "ungated"} {
            continue
          }
          lappend matched [lindex $flop 0]
          set sum_x [expr {$sum_x + [lindex $flop 1]}]
          set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        if {![llength $matched]} {
          continue
        }
        set mean_x [expr {$sum_x / [llength $matched]}]
        set mean_y [expr {$sum_y / [llength $matched]}]
        set quadrant [list [expr {$mean_y > $die_centre_y ? "north" : "south"}] [expr {$mean_x < $die_centre_x ? "west" : "east"}]]
        foreach inst $matched {
          dict set unit_quadrant $inst $quadrant
        }
        puts "scan stitching: [llength $matched] ungated $clock flops of $pattern go to the [join $quadrant _] quadrant"
      }
    }
    set groups {}
    foreach flop $members {
      lassign [clock_group $flop $die_centre_x $die_centre_y] half side name y
      if {$name eq "ungated" && [dict exists $unit_quadrant [lindex $flop 0]]} {
        lassign [dict get $unit_quadrant [lindex $flop 0]] half side
      }
      dict lappend groups [list $half $side $name] $flop
      dict set group_y [list $half $side $name] $y
      dict set ::flop_groups [lindex $flop 0] [list $half $side $name]
    }
    # Quadrants in the order NW, SW, SE, NE, so that a chain through several of them runs round the die's centre;
    # within a quadrant, groups by their gate's height.
    set keys {}
    foreach key [dict keys $groups] {
      lassign $key half side name
      lappend keys [list [dict get $rank ${half}_$side] [dict get $group_y $key] $key]
    }
    set descending [dict create 0 1 1 1 2 0 3 0]
    set sequences [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach quadrant {0 1 2 3} {
      set inside [lsearch -all -inline -index 0 $keys $quadrant]
      set inside [lsort -real -index 1 [expr {[dict get $descending $quadrant] ? "-decreasing" : "-increasing"}] $inside]
      foreach entry $inside {
        dict lappend sequences $quadrant {*}[serpentine [dict get $groups [lindex $entry 2]] $row_height]
      }
    }
    set members [concat {*}[dict values $sequences]]
    puts "scan stitching: $clock flops in [dict size $groups] clock groups"
  }

  # CARRIED BLOCK CHAINS
  # Each chain of a block gets an equal share of the flops near it, enough to bring every chain of the clock near
  # the mean length. The shares come from the outer end of the block's quadrant, and a quadrant with too few flops
  # makes up the rest from the other quadrant of the same half, next along the chain order. The flops nearer the
  # die's centre are left to the top's own chains, which pass through the four quadrants in turn.
  set carried [expr {[dict exists $block_chains $clock] ? [dict get $block_chains $clock] : {}}]
  if {[llength $carried]} {
    set block_flops $::env(SCAN_BLOCK_CHAIN_FLOPS)
    set mean [expr {double([llength $members] + [llength $carried] * $block_flops) / ($count + [llength $carried])}]
    set share [expr {max(0, round($mean - $block_flops))}]
    set tails {}
    set rests {}
    foreach quadrant {0 1 2 3} {
      set sequence [dict get $sequences $quadrant]
      set wanted [expr {$share * [llength [lsearch -all -index 0 $carried $quadrant]]}]
      set taken [expr {min([llength $sequence], $wanted)}]
      set split [expr {$quadrant in {0 2} ? $taken : [llength $sequence] - $taken}]
      set front [lrange $sequence 0 [expr {$split - 1}]]
      set back [lrange $sequence $split end]
      dict set tails $quadrant [expr {$quadrant in {0 2} ? $front : $back}]
      dict set rests $quadrant [expr {$quadrant in {0 2} ? $back : $front}]
      dict set missing $quadrant [expr {$wanted - $taken}]
    }
    set partner [dict create 0 3 3 0 1 2 2 1]
    foreach quadrant {0 1 2 3} {
      set other [dict get $partner $quadrant]
      set rest [dict get $rests $other]
      set lent [expr {min([dict get $missing $quadrant], [llength $rest])}]
      if {$lent == 0} {
        continue
      }
      # The lent flops are those of the other quadrant's rest that lie next to its own shares.
      if {$other in {0 2}} {
        dict lappend tails $quadrant {*}[lrange $rest 0 [expr {$lent - 1}]]
        dict set rests $other [lrange $rest $lent end]
      } else {
        dict lappend tails $quadrant {*}[lrange $rest end-[expr {$lent - 1}] end]
        dict set rests $other [lrange $rest 0 end-$lent]
      }
      puts "scan stitching: [lindex {NW SW SE NE} $quadrant] block chains take $lent flops from [lindex {NW SW SE NE} $other]"
    }
    set members [concat {*}[dict values $rests]]

    foreach quadrant {0 1 2 3} {
      set here [lsort -integer -index 3 [lsearch -all -inline -index 0 $carried $quadrant]]
      set pool [dict get $tails $quadrant]
      set total [llength $pool]
      set part 0
      foreach entry $here {
        lassign $entry block_quadrant inst inner index net
        set order [lrange $pool [expr {$part * $total / [llength $here]}] [expr {($part + 1) * $total / [llength $here] - 1}]]
        incr part
        set before $::lockups
        # The latch after the block goes beside the block's scan output, inside the spine and near the block's
        # tap, on the block's own clock net. The top's clock tree script keeps it on that tap.
        if {[llength $order]} {
          set box [[$inst findITerm "scan_out\[$inner\]"] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set x [expr {$x < $die_centre_x ? $x + 2 * $units : $x - 2 * $units - [$::lockup_master getWidth]}]
          set location [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
          set net [lockup "scan_lockup_${index}_block" [[$inst findITerm clk] getNet] $net $location]
        }
        finish $index [link $index $net $order {}]
        puts "scan chain $index on $clock: [$inst getName] chain $inner, then [llength $order] flops and\
              [expr {$::lockups - $before}] lockup latches"
      }
    }
    dict unset block_chains $clock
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
    set before $::lockups
    finish $index [link $index [net_of_port $block "scan_in\[$index\]"] $order {}]
    puts "scan chain $index on $clock: [llength $order] flops and [expr {$::lockups - $before}] lockup latches"
  }
}
if {[dict size $block_chains]} {
  error "scan stitching: block chains on [dict keys $block_chains], which SCAN_CHAINS does not name"
}
puts "scan stitching: $::lockups lockup latches"

# Supply pins of the new buffers and latches
global_connect
