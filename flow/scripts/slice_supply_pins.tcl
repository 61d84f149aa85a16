# SUPPLY PINS
# Only the M6 straps stay supply pins; grid shapes of other layers that touch the edge would meet the top's
# own straps there.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
}
puts "supply pins: $removed shapes off M6 removed"

source $::env(FLOW_SCRIPTS)/slice_pin_access.tcl
