# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, more than twice M5's, which inflates the tree's insertion.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, clocked well before the registers.
# Their clock pins are taken off here and hung on the register tree after it is built.
set ::cts_memory_pins {}
if {[info exists ::env(CTS_MEMORY_MASTERS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_MEMORY_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      lappend ::cts_memory_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "memory clock pins: [llength $::cts_memory_pins] taken off the clock net"
}
