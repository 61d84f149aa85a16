source [file join [file dirname [info script]] target_figures.tcl]
read_target_db
set block [ord::get_db_block]

# CELL MIX
# Hold buffers are found by the names that the flow's hold repair gives them (hold followed by a number).
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_counted_cell $master]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  error "target_cells: no standard cells in $::env(DB_IN)"
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]

# HOLD BUFFERS
set share [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffers $hold_buffers
figure hold_buffer_area_um2 [format %.1f $hold_area]
judge hold_buffer_area_pct [format %.2f $share] $target(hold_buffer_area_pct) \
  [expr {$share < $target(hold_buffer_area_pct)}]

# SLVT
set share [expr {100.0 * $slvt_cells / $cells}]
figure slvt_cells $slvt_cells
judge slvt_cells_pct [format %.2f $share] $target(slvt_cells_pct) [expr {$share <= $target(slvt_cells_pct)}]

finish
