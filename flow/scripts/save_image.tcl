# LAYOUT PICTURE
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The straps and the M8 and M9 meshes cover the whole die. Their shapes are dropped from the session (nothing is
# written back), so that the slices, memories, fences and clock wires beneath can be seen.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Misc/Regions true} $::env(PICTURE_PNG)
