# SLICE PINS
# Every port sits on the west edge, in groups by interface from north to south, alternating between M4 and M6.
source $::env(FLOW_SCRIPTS)/slice_geometry.tcl

set block [ord::get_db_block]
lassign [die_box] xmin ymin xmax ymax
set middle [expr {($ymin + $ymax) / 2.0}]
set edge_margin 2.0
set clock_gap 2.0

proc pin_group {name} {
  foreach prefix $::slice_pin_groups {
    if {$prefix eq "test"} {
      if {[regexp {^(rst_n|scan_en|test_mode|scan_in|scan_out)} $name]} {
        return $prefix
      }
    } elseif {[string match "${prefix}*" $name]} {
      return $prefix
    }
  }
  return ""
}

# Bit order within a bus follows the name, so neighbouring bits sit together.
proc pin_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "clk"} {
    continue
  }
  set group [pin_group $name]
  if {$group eq ""} {
    error "slice pins: port $name belongs to no interface group"
  }
  dict lappend groups $group $name
}

# Groups north of the clock share the upper half, the rest the lower half, each by its pin count.
set upper [lrange $::slice_pin_groups 0 [expr {[lsearch $::slice_pin_groups test] - 1}]]
set lower [lrange $::slice_pin_groups [lsearch $::slice_pin_groups test] end]
set spans [list \
  [list $upper [expr {$ymax - $edge_margin}] [expr {$middle + $clock_gap}]] \
  [list $lower [expr {$middle - $clock_gap}] [expr {$ymin + $edge_margin}]]]

set layers {M4 M6}
set placed 0
foreach span $spans {
  lassign $span names top bottom
  set count 0
  foreach group $names {
    if {[dict exists $groups $group]} {
      incr count [llength [dict get $groups $group]]
    }
  }
  set step [expr {($top - $bottom) / max($count, 1)}]
  set y [expr {$top - $step / 2.0}]
  foreach group $names {
    if {![dict exists $groups $group]} {
      continue
    }
    foreach name [lsort -command pin_order [dict get $groups $group]] {
      place_pin -pin_name $name -layer [lindex $layers [expr {$placed % 2}]] -location [list $xmin $y] \
        -force_to_die_boundary
      set y [expr {$y - $step}]
      incr placed
    }
  }
}

place_pin -pin_name clk -layer M6 -location [list $xmin $middle] -force_to_die_boundary
incr placed
puts "slice pins: $placed placed on the west edge"
