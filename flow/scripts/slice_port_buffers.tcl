# PORT BUFFERS AT THE PINS
# Every data input of the slice drives one buffer that stands at its pin, so that the port's load is a short wire
# and one buffer input. The slice's timing model characterises each input at its port; with a long wire between
# the pin and the first cell (12.8 fF on the first scan input, whose first cell was a hold buffer 115 um from the
# pin), the model's data-slew tables lose up to 3.9 ps against the timer.
# The stock flow buffers the ports ahead of global placement, which then moves those buffers toward their loads;
# the scan inputs are stitched after it and have no buffer. Here, after global placement and scan stitching, each
# port buffer is put back at its pin and each input without one gets one. Detailed placement legalises them.
set port_block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$port_buffer_master eq "NULL"} {
  error "port buffers: no cell $::env(PORT_BUFFER_CELL)"
}
set port_core [$port_block getCoreArea]
set port_row_height [[[lindex [$port_block getRows] 0] getSite] getHeight]

# The location of a buffer at a pin: the pin's centre, moved into the core and down onto a row.
proc port_buffer_location {bterm master core row_height} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
}

set ports_moved 0
set ports_buffered 0
set ports_clock 0
foreach bterm [$port_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  # Clock ports feed the tree, which the tree builder buffers.
  set clock 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    incr ports_clock
    continue
  }
  set location [port_buffer_location $bterm $port_buffer_master $port_core $port_row_height]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set buffer [$first getInst]
    incr ports_moved
  } else {
    set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
    set buffer [odb::dbInst_create $port_block $port_buffer_master $name]
    set buffered [odb::dbNet_create $port_block "${name}_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr ports_buffered
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}
puts "port buffers: $ports_moved moved to their pins, $ports_buffered inserted at their pins, $ports_clock clock\
      ports left to the tree"
if {$ports_buffered == 0 && $ports_moved == 0} {
  error "port buffers: no input port found"
}
global_connect
