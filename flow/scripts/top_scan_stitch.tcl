source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# QUADRANTS FOR THE H-TREE
# The tree hangs each ungated register, and each lockup latch behind one, on the tap of the quadrant that its chain
# put it in, so that a chain changes taps only at a lockup latch. Detailed placement can later move a register
# across a centre line, and its neighbours in the chain would then sit on another tap with no latch between.
set tagged 0
dict for {inst group} $::flop_groups {
  lassign $group half side name
  if {$name eq "ungated"} {
    odb::dbStringProperty_create $inst scan_quadrant ${half}_$side
    incr tagged
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_lockup_* [$inst getName]] || [string match *_block [$inst getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq ""} {
    continue
  }
  set quadrant [odb::dbStringProperty_find [$driver getInst] scan_quadrant]
  if {$quadrant ne "NULL"} {
    odb::dbStringProperty_create $inst scan_quadrant [$quadrant getValue]
    incr tagged
  }
}
puts "scan stitching: $tagged registers and latches keep their chain's quadrant"
