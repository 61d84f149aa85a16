# SPINE FENCES
# The spine is placed by unit, following the data: RE input registers north, loops, CPE, shadow registers and
# symbol broadcast at the centre, LLR merge south. Only the APB slave sits at the west channel mouth. The register
# bank sits at the centre with the shadow registers: at the mouth, its fan-out to them overflowed the channel. Each
# fence is sized from its cells' area and leaves the spine's edges free for the slices' boundary registers and the
# clock tree.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fence_utilization 0.6
set edge_gap 4.0

lassign [spine_span] spine_west spine_east
lassign [channel_span] channel_south channel_north
lassign [slice_size] width height
lassign [top_layout $width $height] die_width die_height
set core_south 0.0
set core_north $die_height
set middle_y [expr {($channel_south + $channel_north) / 2.0}]

proc area_of {insts} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  return $area
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Flops that a port of these names reaches through at most three gates, such as a reset gate, with those gates.
proc port_cone {patterns} {
  set found {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[regexp $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend found $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
}

# MEMBERS
# Each cell goes to the first fence whose patterns its name matches; the RE input registers and the gates
# before them are found from the RE ports.
# The CPE sums' input registers join the CPE at the centre: the sums then cross the spine in the cycle from the
# slice's port register, which has over 400 ps in hand, and not in the cycle of the pair adders. The beam command's
# input registers sit at the spine's west edge, on the spine's own clock, since at the mouth their clock ran along
# the channel in wire and missed hold at FF.
set patterns {
  mouth  {u_regs[.]u_apb[.]}
  centre {u_cpe[.] g_slice\[[0-9]\][.]sum_ g_slice\[[0-9]\][.]u_sum_gate[.] u_loops[.] u_regs[.]u_bank[.]
          u_regs[.]u_commit[.] u_regs[.]u_status[.] u_beam[.]}
  south  {u_llr[.]}
}
set members [dict create north [port_cone {^re[0-3]_}] centre {} south {} mouth {}]
set taken [dict create]
foreach inst [dict get $members north] {
  dict set taken $inst 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $taken $inst]} {
    continue
  }
  set name [$inst getName]
  foreach {fence fence_patterns} $patterns {
    set hit 0
    foreach pattern $fence_patterns {
      if {[regexp $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict lappend members $fence $inst
      break
    }
  }
}

# BOXES
# North and south fences start at the die's edges and the centre fence at the channel; all three share the
# spine's height by their cells' area, with gaps between them for unfenced cells.
set fence_west [expr {$spine_west + $edge_gap}]
set fence_east [expr {$spine_east - $edge_gap}]
set fence_width [expr {$fence_east - $fence_west}]
set gap 4.0
set heights {}
foreach name {north centre south} {
  dict set heights $name [expr {max([area_of [dict get $members $name]] / $fence_utilization / $fence_width, 5.0)}]
}
set room [expr {$core_north - $core_south - 4 * $gap}]
set needed [tcl::mathop::+ {*}[dict values $heights]]
if {$needed > $room} {
  puts [format "spine fences need %.0f um of %.0f um, so they fill above %.0f%%" $needed $room [expr {100 * $fence_utilization}]]
  dict for {name height} $heights {
    dict set heights $name [expr {$height * $room / $needed}]
  }
}
set north_bottom [expr {$core_north - $gap - [dict get $heights north]}]
set south_top [expr {$core_south + $gap + [dict get $heights south]}]
set centre_bottom [expr {max($middle_y - [dict get $heights centre] / 2.0, $south_top + $gap)}]
set centre_top [expr {$centre_bottom + [dict get $heights centre]}]
if {$centre_top > $north_bottom - $gap} {
  set centre_top [expr {$north_bottom - $gap}]
  set centre_bottom [expr {$centre_top - [dict get $heights centre]}]
}
set channel [expr {$channel_north - $channel_south}]
set mouth_length [expr {min([area_of [dict get $members mouth]] / $fence_utilization / $channel, $spine_west - $::top_margin_x - $gap)}]
set boxes [dict create \
  north [list $fence_west $north_bottom $fence_east [expr {$core_north - $gap}]] \
  centre [list $fence_west $centre_bottom $fence_east $centre_top] \
  south [list $fence_west [expr {$core_south + $gap}] $fence_east $south_top] \
  mouth [list $::top_margin_x $channel_south [expr {$::top_margin_x + $mouth_length}] $channel_north]]

dict for {name insts} $members {
  if {![llength $insts]} {
    puts "fence $name: no cells"
    continue
  }
  lassign [dict get $boxes $name] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, %.0f um2, in %.1f x %.1f um" $name [llength $insts] [area_of $insts] \
          [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
