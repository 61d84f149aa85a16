# RELEASE 1.1 ECO
# The configuration check and its STATUS bits go into the routed 1.0 top. Its cells come from the ECO logic's own
# netlist, join the 1.0 nets by register and port, take spacer sites beside the logic they read, and are routed
# incrementally. No 1.0 logic cell moves.
set_thread_count $::env(ECO_THREADS)
if {[info exists ::env(ECO_SLOW_LIBS)]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach pattern $::env(ECO_[string toupper $corner]_LIBS) {
      foreach lib [glob $pattern] {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_db $::env(DB_IN)
if {[info exists ::env(ECO_SDC)]} {
  # The router weighs nets by slack, as in the 1.0 flow's routing.
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# With ECO_KEEP_SLACK set, the 1.0 nets of the setup paths within that many ps of their limit at the slow corner
# keep their detailed wires through the route below, unless the ECO changes them: the 1.0 timing ECO tuned those
# paths on these wires, and giving them up costs up to 80 ps at the worst end. Off by default: no route with
# kept nets closed (run record Release 1.1 ECO, section Repair tries).
array set keep_net {}
if {[info exists ::env(ECO_SDC)] && [info exists ::env(ECO_KEEP_SLACK)] && $::env(ECO_KEEP_SLACK) ne ""} {
  source $::env(TOOL_HOOKS)/eco_extract.tcl
  set keep_paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_KEEP_SLACK) \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $keep_paths {
    foreach point [get_property $path points] {
      foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
        set keep_net([string map {\\ ""} [get_full_name $net]]) 1
      }
    }
  }
  puts "keep: [llength $keep_paths] setup paths within $::env(ECO_KEEP_SLACK) ps, [array size keep_net] nets"
}

# The router follows every edit from here on, with the layers of the 1.0 flow.
source $::env(FLOW_SCRIPTS)/top_clock_layers.tcl
source $::env(TOOL_HOOKS)/top_clock_route.tcl
global_route -start_incremental

proc note {key value} {
  puts "$key $value"
  puts $::report "$key $value"
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# 1.0 OBJECTS
# Registers go by their RTL name, whatever suffix synthesis gave them.
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_spine\.[^$]*)\$} $name -> base] && [regexp {^S?DFF?} [master_of $inst]]} {
    set register($base) $inst
  }
}

proc register_inst {name} {
  if {![info exists ::register($name)]} {
    error "eco: no register $name in the 1.0 database"
  }
  return $::register($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# An input port's net as the logic inside sees it: after the port's buffer where there is one.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [regexp {^BUF} [master_of [[lindex $sinks 0] getInst]]]} {
    return [pin_net [[lindex $sinks 0] getInst] Y]
  }
  return $net
}

proc from_port {net port} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [master_of [$driver getInst]]]} {
      return 0
    }
    set net [pin_net [$driver getInst] A]
  }
  return 0
}

# The synchronized APB reset: the gate after the synchronizer that selects presetn itself in test mode.
proc apb_reset_net {} {
  set stage [register_inst u_spine.u_apb_reset_sync.stage\[1\]]
  set found {}
  foreach iterm [[pin_net $stage QN] getITerms] {
    set inverter [$iterm getInst]
    if {![regexp {^INV} [master_of $inverter]]} {
      continue
    }
    foreach sink [[pin_net $inverter Y] getITerms] {
      set gate [$sink getInst]
      set test 0
      foreach input [$gate getITerms] {
        set net [$input getNet]
        if {[$input isInputSignal] && $net ne "NULL" && [from_port $net test_mode]} {
          set test 1
        }
      }
      if {$test && [lsearch -exact $found [pin_net $gate Y]] < 0} {
        lappend found [pin_net $gate Y]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: found [llength $found] synchronized APB reset nets"
  }
  return [lindex $found 0]
}

# PORT MAP
# Each input of the ECO logic reads a 1.0 net, and each output replaces the next state of a read-back register.
set anchor_flop [register_inst u_spine.u_regs.u_bank.mismatch_q\[0\]]
set link_flop $anchor_flop
array set port_map {}
set port_map(pclk) [pin_net $link_flop CLK]
set port_map(reset_n) [apb_reset_net]
for {set i 0} {$i < 3} {incr i} {
  set port_map(clear_pipe_qn\[$i\]) [pin_net [register_inst u_spine.u_regs.clear_pipe_n\[$i\]] QN]
}
set port_map(captured_qn) [pin_net [register_inst u_spine.u_regs.u_apb.captured_q] QN]
set port_map(psel) [port_net apb_psel]
set port_map(penable) [port_net apb_penable]
set port_map(pwrite) [port_net apb_pwrite]
for {set i 0} {$i < 12} {incr i} {
  set port_map(paddr\[$i\]) [port_net apb_paddr\[$i\]]
}
for {set i 16} {$i < 24} {incr i} {
  set port_map(pwdata\[$i\]) [port_net apb_pwdata\[$i\]]
}
for {set i 0} {$i < 2} {incr i} {
  set port_map(commit_state_qn\[$i\]) [pin_net [register_inst u_spine.u_regs.u_bank.commit_state_q\[$i\]] QN]
}
set port_map(pending_qn) [pin_net [register_inst u_spine.u_regs.u_bank.pending_q] QN]
foreach sync {ack armed configured} {
  set port_map(${sync}_seen_qn) [pin_net [register_inst u_spine.u_regs.u_bank.u_${sync}_sync.q] QN]
}
for {set c 0} {$c < 8} {incr c} {
  for {set b 0} {$b < 5} {incr b} {
    set port_map(carrier_qn\[[expr {$c * 5 + $b}]\]) \
      [pin_net [register_inst u_spine.u_regs.u_bank.g_carrier\[$c\].carrier_value_q\[$b\]] QN]
  }
  for {set j 0} {$j < 3} {incr j} {
    for {set b 0} {$b < 15} {incr b} {
      set port_map(coreset_qn\[[expr {$c * 45 + $j * 15 + $b}]\]) \
        [pin_net [register_inst u_spine.u_regs.u_bank.g_carrier\[$c\].g_coreset\[$j\].coreset_value_q\[$b\]] QN]
    }
  }
}
set read_bits {0 16 17 18 19 20 21 22 23}
set read_flops {}
foreach bit $read_bits {
  lappend read_flops [register_inst u_spine.u_regs.u_apb.prdata_q\[$bit\]]
}
lappend read_flops [register_inst u_spine.u_regs.u_apb.pslverr_q]
set i 0
foreach flop $read_flops {
  set port [expr {$i < 9 ? "prdata_d\[$i\]" : "pslverr_d"}]
  set port_map($port) [pin_net $flop D]
  set new_port [expr {$i < 9 ? "prdata_d_new\[$i\]" : "pslverr_d_new"}]
  set new_net [odb::dbNet_create $block [db_name "u_spine.u_regs.u_apb.eco_$new_port"]]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $new_net
  set port_map($new_port) $new_net
  incr i
}
foreach port $eco_ports {
  lassign $port direction name
  if {![info exists port_map($name)]} {
    error "eco: the ECO logic's $direction $name has no net in the 1.0 database"
  }
}
note eco_port_bits [llength $eco_ports]

# CELLS
# Flops take their scan twin and their RTL name; the other cells are named after the ECO logic's own.
array set touched {}
foreach name [array names port_map] {
  set touched([$port_map($name) getName]) $port_map($name)
}
set new_insts {}
set new_flops {}
array set eco_net {}
foreach cell $eco_cells {
  lassign $cell master name pins
  if {[regexp {^DFFHQNx1} $master]} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] [db_name "u_spine.u_regs.u_bank.$name"]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "u_spine.u_regs.u_bank.eco_[string trim $name _]"]
  }
  if {$inst eq "NULL"} {
    error "eco: can't create $name ($master)"
  }
  foreach {pin net_name} $pins {
    if {[info exists port_map($net_name)]} {
      set net $port_map($net_name)
    } else {
      if {![info exists eco_net($net_name)]} {
        set eco_net($net_name) [odb::dbNet_create $block "u_spine.u_regs.u_bank.eco_net_[string trim $net_name _]"]
      }
      set net $eco_net($net_name)
    }
    [$inst findITerm $pin] connect $net
    set touched([$net getName]) $net
  }
  lappend new_insts $inst
}
note eco_cells_created [llength $new_insts]
note eco_flops_created [llength $new_flops]

# PLACEMENT TARGETS
# The new cells form two groups. The APB side holds the cells that take only the APB pins, the APB slave's
# registers and the reset, and those that feed only the read-back registers: it stays at the channel mouth
# beside the APB slave. The rest, the check itself with its flops, stays in the register bank beside the
# configuration registers that it reads. Each cell starts at the mean of the 1.0 pins on its side that drive or
# take its nets and moves to the mean of its neighbours on that side until the places settle.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_iterms {inst {direction ""}} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$direction eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    lappend found $iterm
  }
  return $found
}

array set is_new {}
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}
set apb_nets [list $port_map(reset_n) $port_map(captured_qn)]
foreach name [array names port_map] {
  if {[regexp {^(psel|penable|pwrite|paddr|pwdata|clear_pipe_qn)} $name]} {
    lappend apb_nets $port_map($name)
  }
}
array set apb_side {}
foreach net $apb_nets {
  set apb_net([$net getName]) 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_insts {
    set name [$inst getName]
    if {[info exists apb_side($name)] || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set forward 1
    foreach iterm [signal_iterms $inst in] {
      if {![info exists apb_net([[$iterm getNet] getName])]} {
        set forward 0
      }
    }
    set backward 1
    foreach iterm [signal_iterms $inst out] {
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set sink_inst [$sink getInst]
        if {![info exists apb_side([$sink_inst getName])] && [lsearch -exact $read_flops $sink_inst] < 0} {
          set backward 0
        }
      }
    }
    if {$forward || $backward} {
      set apb_side($name) 1
      foreach iterm [signal_iterms $inst out] {
        set apb_net([[$iterm getNet] getName]) 1
      }
      set changed 1
    }
  }
}
note eco_cells_apb_side [array size apb_side]
note eco_cells_bank_side [expr {[llength $new_insts] - [array size apb_side]}]

# The two sides' anchors: the read-back registers' mean, and the flop that the chain passes on to.
set sum_x 0
set sum_y 0
foreach flop $read_flops {
  lassign [centre $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set apb_anchor [list [expr {$sum_x / [llength $read_flops]}] [expr {$sum_y / [llength $read_flops]}]]
set anchor [centre $anchor_flop]
set side_limit_x [expr {([lindex $apb_anchor 0] + [lindex $anchor 0]) / 2}]
proc same_side {name point} {
  set west [expr {[lindex $point 0] < $::side_limit_x}]
  return [expr {$west == [info exists ::apb_side($name)]}]
}

array set fixed_points {}
array set place {}
foreach inst $new_insts {
  set name [$inst getName]
  set points {}
  foreach iterm [signal_iterms $inst] {
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {[info exists is_new([$other_inst getName])]} {
        continue
      }
      # A 1.0 net counts by its driver, an output by the register that takes it.
      if {[$other isOutputSignal] || [lsearch -exact $read_flops $other_inst] >= 0} {
        set point [centre $other_inst]
        if {[same_side $name $point]} {
          lappend points $point
        }
      }
    }
  }
  set fixed_points($name) $points
  set place($name) [expr {[info exists apb_side($name)] ? $apb_anchor : $anchor}]
}

# Nets shared by many new cells (reset, check, decoded access) do not pull them together.
set spread_fanout 8
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set points $fixed_points($name)
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > $spread_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [info exists is_new($other_name)]
            && [info exists apb_side($other_name)] == [info exists apb_side($name)]} {
          lappend points $place($other_name)
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    set place($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# PLACEMENT
# Each new cell takes a run of spacer sites, nearest its target first, and only where little M2 wire lies above
# them: a new cell under the 1.0 wires has no way to its pins, and the router then moves the 1.0 wires round it.
# The spacers that the new cells cover are removed, and the gaps that they leave are filled again.
set site_width 54
set row_height 270
array set spacer_wires {}
set file [open $::env(ECO_SPACER_WIRES)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    set spacer_wires([lindex $line 0]) [lindex $line 1]
  }
}
close $file

array set row_orient {}
array set row_x {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_orient($y) [$row getOrient]
  set row_x($y) $x
}
proc snap_up {x y} {
  set origin $::row_x($y)
  return [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
}
proc snap_down {x y} {
  set origin $::row_x($y)
  return [expr {$origin + (($x - $origin) / $::site_width) * $::site_width}]
}
array set spans {}
set spacer_count 0
set wired 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [master_of $inst]]} {
    continue
  }
  incr spacer_count
  set name [$inst getName]
  if {![info exists spacer_wires($name)]} {
    error "eco: no wire figure for spacer $name"
  }
  if {$spacer_wires($name) > $::env(ECO_SPACER_WIRE_MAX)} {
    incr wired
    continue
  }
  set box [$inst getBBox]
  lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach y [array names spans] {
  set merged {}
  foreach span [lsort -integer -index 0 $spans($y)] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 == [lindex $merged end 1]} {
      lset merged end 1 $x1
    } else {
      lappend merged $span
    }
  }
  set spans($y) $merged
}
note spacers_1_0 $spacer_count
note spacers_under_wires $wired

set sites_needed 0
set placed_order {}
foreach inst $new_insts {
  set width [[$inst getMaster] getWidth]
  set sites_needed [expr {$sites_needed + $width / $site_width}]
  lappend placed_order [list $inst $width]
}
note eco_sites_needed $sites_needed
# Tiles of 20 sites by 2 rows keep their cells' share of the sites under a bound, so that the new cells and
# their wires spread where the 1.0 cells leave room.
set tile_x [expr {20 * $site_width}]
set tile_y [expr {2 * $row_height}]
array set tile_used {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [master_of $inst]] || [$inst getPlacementStatus] eq "NONE" || [info exists is_new([$inst getName])]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] > $row_height} {
    continue
  }
  set key [expr {[$box xMin] / $tile_x}],[expr {[$box yMin] / $tile_y}]
  set tile_used($key) [expr {([info exists tile_used($key)] ? $tile_used($key) : 0) + ([$box xMax] - [$box xMin]) / $site_width}]
}
set tile_limit [expr {$::env(ECO_TILE_SHARE) * 40}]

# The bank's side keeps to a window of the centre fence away from the channel mouth, where the 1.0 wires are
# densest and a first route of the ECO left its violations.
lassign $::env(ECO_BANK_WINDOW) wx0 wy0 wx1 wy1
set window [list [expr {int($wx0 * 1000)}] [expr {int($wy0 * 1000)}] [expr {int($wx1 * 1000)}] [expr {int($wy1 * 1000)}]]
array set bank_spans {}
foreach y [array names spans] {
  if {$y < [lindex $window 1] || $y + $row_height > [lindex $window 3]} {
    continue
  }
  set kept {}
  foreach span $spans($y) {
    lassign $span x0 x1
    set x0 [snap_up [expr {max($x0, [lindex $window 0])}] $y]
    set x1 [snap_down [expr {min($x1, [lindex $window 2])}] $y]
    if {$x1 > $x0} {
      lappend kept [list $x0 $x1]
    }
  }
  set bank_spans($y) $kept
}
# Nor does it take the part of the bank where the 1.0 wires already fill every track: a first route of the ECO
# left its violations there, over the configuration registers and the read mux.
if {$::env(ECO_BANK_AVOID) ne ""} {
  lassign $::env(ECO_BANK_AVOID) ax0 ay0 ax1 ay1
  set avoid [list [expr {int($ax0 * 1000)}] [expr {int($ay0 * 1000)}] [expr {int($ax1 * 1000)}] [expr {int($ay1 * 1000)}]]
  foreach y [array names bank_spans] {
    if {$y + $row_height <= [lindex $avoid 1] || $y >= [lindex $avoid 3]} {
      continue
    }
    set kept {}
    foreach span $bank_spans($y) {
      lassign $span x0 x1
      if {$x0 < [lindex $avoid 0]} {
        lappend kept [list $x0 [snap_down [expr {min($x1, [lindex $avoid 0])}] $y]]
      }
      if {$x1 > [lindex $avoid 2]} {
        lappend kept [list [snap_up [expr {max($x0, [lindex $avoid 2])}] $y] $x1]
      }
    }
    set bank_spans($y) $kept
  }
}

# The APB side takes the spans outside the window.
array set apb_spans {}
foreach y [array names spans] {
  set kept {}
  foreach span $spans($y) {
    lassign $span x0 x1
    if {$y >= [lindex $window 1] && $y + $row_height <= [lindex $window 3]} {
      if {$x0 < [lindex $window 0]} {
        lappend kept [list $x0 [snap_down [expr {min($x1, [lindex $window 0])}] $y]]
      }
      if {$x1 > [lindex $window 2]} {
        lappend kept [list [snap_up [expr {max($x0, [lindex $window 2])}] $y] $x1]
      }
    } else {
      lappend kept $span
    }
  }
  set apb_spans($y) $kept
}
# A cell takes the run of free sites nearest its target (x, y) among the spans named, in a tile under its bound.
proc place_in_spans {inst tx ty spans_name} {
  upvar #0 $spans_name free
  global row_height site_width tile_x tile_y tile_used tile_limit row_orient
  set width [[$inst getMaster] getWidth]
  set row_y [expr {int($ty / $row_height) * $row_height}]
  set best ""
  for {set reach 0} {$reach < 200 && ($best eq "" || $reach * $row_height < [lindex $best 0])} {incr reach} {
    foreach y [lsort -unique [list [expr {$row_y - $reach * $row_height}] [expr {$row_y + $reach * $row_height}]]] {
      if {![info exists free($y)]} {
        continue
      }
      set index 0
      foreach span $free($y) {
        lassign $span x0 x1
        if {$x1 - $x0 >= $width} {
          set x [snap_down [expr {int($tx - $width / 2.0)}] $y]
          set x [expr {max($x0, min($x, $x1 - $width))}]
          set key [expr {$x / $tile_x}],[expr {$y / $tile_y}]
          set used [expr {[info exists tile_used($key)] ? $tile_used($key) : 0}]
          if {$used + $width / $site_width > $tile_limit} {
            incr index
            continue
          }
          set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y + $row_height / 2.0 - $ty)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x]
          }
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    error "eco: no spacer run holds [$inst getName]"
  }
  lassign $best cost y index x
  lassign [lindex $free($y) $index] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  set free($y) [lreplace $free($y) $index $index {*}$pieces]
  set key [expr {$x / $tile_x}],[expr {$y / $tile_y}]
  set tile_used($key) [expr {([info exists tile_used($key)] ? $tile_used($key) : 0) + $width / $site_width}]
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $cost
}

set distance_sum 0
set farthest 0
foreach entry [lsort -integer -decreasing -index 1 $placed_order] {
  lassign $entry inst width
  set side [expr {[info exists apb_side([$inst getName])] ? "apb_spans" : "bank_spans"}]
  lassign $place([$inst getName]) tx ty
  set cost [place_in_spans $inst $tx $ty $side]
  set distance_sum [expr {$distance_sum + $cost}]
  set farthest [expr {max($farthest, $cost)}]
}
note eco_mean_distance_to_target_um [format %.2f [expr {$distance_sum / [llength $new_insts] / 1000.0}]]
note eco_max_distance_to_target_um [format %.2f [expr {$farthest / 1000.0}]]

# ELECTRICAL REPAIR
# Placed, the ECO logic's nets run up to 200 um, and the 1.0 register outputs that it reads carry its loads as
# well: synthesized without wires, it leaves some 800 pins over the library's slew limit at SS. With
# ECO_REPAIR_ROUNDS set, the resizer's design repair buffers these nets and no other: every cell, 1.0 or new, is
# held at its size, and every net that no new cell touches is held as it is. Each buffer then takes the run of
# spacer sites nearest the place that the repair gave it, outside ECO_BUFFER_AVOID, and the repair runs again on
# the new places until it adds none. Off by default: the buffers' wires left the route 1,200 to 2,900
# violations short in the bank (run record Release 1.1 ECO, section Repair tries).
if {[info exists ::env(ECO_SDC)] && [info exists ::env(ECO_REPAIR_ROUNDS)] && $::env(ECO_REPAIR_ROUNDS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
  array set eco_connected {}
  foreach inst $new_insts {
    foreach iterm [signal_iterms $inst] {
      set eco_connected([[$iterm getNet] getName]) 1
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![info exists eco_connected([$net getName])] || [$net getSigType] ne "SIGNAL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set held_insts [$block getInsts]
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  array set existing {}
  foreach inst $held_insts {
    set existing([$inst getName]) 1
  }
  # Buffers keep out of the bank's densest part, over the configuration registers and the read mux, where the
  # new cells already take the free tracks.
  array set buffer_spans {}
  lassign $::env(ECO_BUFFER_AVOID) bx0 by0 bx1 by1
  set buffer_avoid [list [expr {int($bx0 * 1000)}] [expr {int($by0 * 1000)}] [expr {int($bx1 * 1000)}] [expr {int($by1 * 1000)}]]
  foreach y [lsort -unique [concat [array names bank_spans] [array names apb_spans]]] {
    set all {}
    foreach name {bank_spans apb_spans} {
      if {[info exists ${name}($y)]} {
        set all [concat $all [set ${name}($y)]]
      }
    }
    set kept_spans {}
    foreach span $all {
      lassign $span x0 x1
      if {$y + $row_height <= [lindex $buffer_avoid 1] || $y >= [lindex $buffer_avoid 3]
          || $x1 <= [lindex $buffer_avoid 0] || $x0 >= [lindex $buffer_avoid 2]} {
        lappend kept_spans $span
        continue
      }
      if {$x0 < [lindex $buffer_avoid 0]} {
        lappend kept_spans [list $x0 [snap_down [lindex $buffer_avoid 0] $y]]
      }
      if {$x1 > [lindex $buffer_avoid 2]} {
        lappend kept_spans [list [snap_up [lindex $buffer_avoid 2] $y] $x1]
      }
    }
    set buffer_spans($y) [lsort -integer -index 0 $kept_spans]
  }
  set buffers {}
  for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set before_slew [sta::max_slew_violation_count]
    repair_design -slew_margin $::env(ECO_REPAIR_SLEW_MARGIN) -cap_margin $::env(ECO_REPAIR_CAP_MARGIN)
    set added {}
    foreach inst [$block getInsts] {
      if {![info exists existing([$inst getName])]} {
        lappend added $inst
        set existing([$inst getName]) 1
      }
    }
    # Buffers go from where the repair put them onto the nearest free run.
    foreach inst $added {
      lassign [centre $inst] tx ty
      $inst setPlacementStatus NONE
      # The repair puts a buffer in its driver's fence; it joins the fence of its own place below.
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      place_in_spans $inst $tx $ty buffer_spans
      $inst setDoNotTouch 1
      set is_new([$inst getName]) 1
      lappend new_insts $inst
      lappend buffers $inst
    }
    note eco_repair_round_${round}_slew_pins_before $before_slew
    note eco_repair_round_${round}_buffers [llength $added]
    if {![llength $added]} {
      break
    }
  }
  estimate_parasitics -placement
  note eco_repair_slew_pins_after [sta::max_slew_violation_count]
  note eco_repair_cap_pins_after [sta::max_capacitance_violation_count]
  note eco_buffers [llength $buffers]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  # The repaired nets are new or changed, and are routed with the others.
  foreach inst $buffers {
    foreach iterm [signal_iterms $inst] {
      set touched([[$iterm getNet] getName]) [$iterm getNet]
    }
  }
}

# FENCES
# A new cell joins the fence of the spine unit that it stands in.
array set fence_cells {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach inst $new_insts {
    set box [$inst getBBox]
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        $group addInst $inst
        incr fence_cells([$group getName])
        break
      }
    }
  }
}
foreach name [lsort [array names fence_cells]] {
  note eco_cells_in_fence_$name $fence_cells($name)
}

# SPACERS OUT
array set is_new_box {}
set removed {}
set new_rows {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [master_of $inst]]} {
    continue
  }
  set box [$inst getBBox]
  if {![info exists new_boxes([$box yMin])]} {
    continue
  }
  foreach span $new_boxes([$box yMin]) {
    lassign $span x0 x1
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend removed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
note spacers_removed [llength $removed]
set removed_file [open $::env(ECO_REMOVED) w]
foreach spacer $removed {
  puts $removed_file [lindex $spacer 0]
}
close $removed_file

# SCAN
# The new flops join the pclk chain just ahead of the anchor flop, on its shift enable, nearest first from the
# chain's previous flop.
set link_net [pin_net $link_flop SI]
set enable_net [pin_net $link_flop SE]
set previous [driver_of $link_net]
if {$previous eq ""} {
  error "eco: the anchor flop's scan input has no driver"
}
lassign [centre [$previous getInst]] cx cy
set left $new_flops
set chain {}
while {[llength $left]} {
  set best -1
  set best_distance 0
  set index 0
  foreach flop $left {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $left $best]
  lappend chain $flop
  set left [lreplace $left $best $best]
  lassign [centre $flop] cx cy
}
[$link_flop findITerm SI] disconnect
set chain_net $link_net
foreach flop $chain {
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $chain_net
  set chain_net [pin_net $flop QN]
}
[$link_flop findITerm SI] connect $chain_net
set touched([$chain_net getName]) $chain_net
set touched([$enable_net getName]) $enable_net
set chain_names {}
foreach flop $chain {
  lappend chain_names [$flop getName]
}
note scan_previous [[$previous getInst] getName]
note scan_inserted [join $chain_names " "]
note scan_next [$link_flop getName]

# FILL
# Only the gaps that the new cells left are empty, so the spacers placed here stay beside them.
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
set filled {}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    lappend filled $inst
  }
}
note spacers_added [llength $filled]
set outside 0
array set lifted_rows {}
foreach spacer $removed {
  lassign $spacer name x0 y0 x1
  lappend lifted_rows($y0) [list $x0 $x1]
}
foreach row [array names lifted_rows] {
  set merged {}
  foreach span [lsort -integer -index 0 $lifted_rows($row)] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set lifted_rows($row) $merged
}
foreach inst $filled {
  set box [$inst getBBox]
  set inside 0
  if {[info exists lifted_rows([$box yMin])]} {
    foreach span $lifted_rows([$box yMin]) {
      lassign $span x0 x1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    incr outside
  }
}
note spacers_added_outside_removed $outside
if {$outside} {
  error "eco: $outside new spacers lie outside the sites of the removed spacers"
}
global_connect
check_placement -verbose
note nets_touched [array size touched]
set touched_file [open $::env(ECO_TOUCHED) w]
puts $touched_file [join [lsort [array names touched]] \n]
close $touched_file
write_db $::env(DB_OUT).place

# ROUTING
# A first route that kept every 1.0 wire and routed only the changed nets left 5,000 to 9,000 violations in the
# register bank, whose vertical tracks the 1.0 wires fill, and rip-up within a few microns of the new cells left
# some 200. So every signal net with a pin in the centre fence, or near a new cell, gives up its detailed wires
# and keeps its global route, and is wired again with the new nets. Clock nets keep their wires.
set ripped 0
set kept_pins 0
set margin [expr {int($::env(ECO_RIPUP_MARGIN) * 1000)}]
set tile 5000
array set near {}
foreach inst $new_insts {
  set box [$inst getBBox]
  for {set tx [expr {([$box xMin] - $margin) / $tile}]} {$tx <= ([$box xMax] + $margin) / $tile} {incr tx} {
    for {set ty [expr {([$box yMin] - $margin) / $tile}]} {$ty <= ([$box yMax] + $margin) / $tile} {incr ty} {
      set near($tx,$ty) 1
    }
  }
}
set box {}
foreach value $::env(ECO_RIPUP_BOX) {
  lappend box [expr {int($value * 1000)}]
}
foreach inst [$block getInsts] {
  lassign [centre $inst] x y
  set inside [expr {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]}]
  if {!$inside && ![info exists near([expr {$x / $tile}],[expr {$y / $tile}])]} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[info exists keep_net([string map {\\ ""} [$net getName]])] && ![info exists touched([$net getName])]} {
      incr kept_pins
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
}
note nets_ripped $ripped
note net_pins_kept_critical $kept_pins
note nets_kept_critical [array size keep_net]
global_route -end_incremental
# A route that does not close at once goes on with new starts while they gain, up to the time given.
detailed_route -output_drc $::env(ECO_DRC) -droute_time_limit $::env(ECO_ROUTE_SECONDS) {*}$::env(ECO_DRT_ARGS) -verbose 1
# The router's report lists every violation that it leaves.
set file [open $::env(ECO_DRC)]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
note route_violations $violations
if {$violations} {
  close $report
  write_db $::env(DB_OUT).unclean
  error "eco: the route leaves $violations violations (report $::env(ECO_DRC))"
}

# THRESHOLD SWAP
# The nets that were routed again cost some setup slack at the slow corner. Ends left under the margin get the
# LVT twins of their worst path's RVT cells, as in the 1.0 timing ECO, which needs no new wires.
if {[info exists ::env(ECO_VT_SETUP_MARGIN)] && [info exists ::env(ECO_SDC)]} {
  # The clock tree stays as it is, so a clock gate that the swap took goes back to its 1.0 cell.
  array set gate_master {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [master_of $inst]]} {
      set gate_master([$inst getName]) [$inst getMaster]
    }
  }
  source $::env(TOOL_HOOKS)/eco_extract.tcl
  # Each of ECO_VT_ROUNDS rounds takes the ends still under the margin, with the clock gates of the round before
  # back in place. One round is the default: two more swapped 9 cells and left the worst end as it was.
  set vt_total 0
  set gates_back 0
  for {set vt_round 1} {$vt_round <= $::env(ECO_VT_ROUNDS)} {incr vt_round} {
    source $::env(FLOW_SCRIPTS)/top_eco_vt.tcl
    set round_gates 0
    foreach name [array names gate_master] {
      set inst [$block findInst $name]
      if {[$inst getMaster] ne $gate_master($name)} {
        $inst swapMaster $gate_master($name)
        incr round_gates
      }
    }
    incr gates_back $round_gates
    incr vt_total [expr {$vt_swapped - $round_gates}]
    note eco_vt_round_${vt_round}_cells [expr {$vt_swapped - $round_gates}]
    if {$vt_swapped - $round_gates == 0} {
      break
    }
  }
  note eco_vt_cells_swapped $vt_total
  note eco_vt_clock_gates_kept $gates_back
  note eco_setup_slow_ps [format %.1f [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]]
  note eco_hold_fast_ps [format %.1f [vt_worst_hold]]
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note unrouted_nets $unrouted
close $report
write_db $::env(DB_OUT)
