# SLICES
# East slices R0 and west slices MY, so that every slice's ports face the spine. The slice number's two
# bits give its place: 0 NW, 1 NE, 2 SW, 3 SE.
source $::env(FLOW_SCRIPTS)/top_geometry.tcl

lassign [slice_size] width height
lassign [top_layout $width $height] die_width die_height west_x east_x south_y north_y
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pdcch_slice"} {
    continue
  }
  if {![regexp {slice\[?_?(\d)\]?} [$inst getName] -> number]} {
    error "top: slice [$inst getName] has no number in its name"
  }
  set x [expr {$number % 2 ? $east_x : $west_x}]
  set y [expr {$number < 2 ? $north_y : $south_y}]
  set orientation [expr {$number % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "top: placed $placed slices, need 4"
}
