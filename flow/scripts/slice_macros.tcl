# SLICE MACROS
# History memories in two rows of four at the east end, carrier 0 north and carrier 1 south, column p for port p.
# Pins face west into each column's channel. Each delay line sits at mid-height on the border of its panel's two lanes.
source $::env(FLOW_SCRIPTS)/slice_geometry.tcl

lassign [die_box] xmin ymin xmax ymax
lassign [master_size fakeram_256x64] sram_width sram_height
lassign [master_size fakeregfile_64x64] dline_width dline_height

set history [instances_of fakeram_256x64]
set dlines [instances_of fakeregfile_64x64]
if {[llength $history] != 8 || [llength $dlines] != 2} {
  error "slice macros: found [llength $history] history and [llength $dlines] delay-line memories, need 8 and 2"
}

foreach pair $history {
  lassign $pair name inst
  lassign [history_index $name] carrier port
  set x [expr {[lindex [slice_column $port] 0] + $::slice_channel}]
  set y [expr {$carrier == 0 ? $ymax - $sram_height : $ymin}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

foreach pair $dlines {
  lassign $pair name inst
  set panel [dline_index $name]
  set border [lindex [slice_column [expr {2 * $panel + 1}]] 0]
  set x [expr {round(($border - $dline_width / 2.0) / 0.054) * 0.054}]
  set y [expr {round((($ymin + $ymax) / 2.0 - $dline_height / 2.0) / 0.27) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}
