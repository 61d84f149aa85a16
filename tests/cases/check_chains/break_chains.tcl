# Breaks the top's chains in memory, one fault of each kind that the chain check must find.
set block [ord::get_db_block]
set db [ord::get_db]

# The scan flop that a net reaches first through buffers, inverters and lockup latches.
proc next_flop {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
      if {[regexp {^D[HL]L} $master] && $pin eq "D"} {
        lappend frontier [[$inst findITerm Q] getNet]
      }
    }
  }
  error "break_chains: no scan flop after [$net getName]"
}

proc chain_flop {index position} {
  set flop [next_flop [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]]
  for {set step 1} {$step < $position} {incr step} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flop
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_edit"]
  }
  return [$iterm getNet]
}

# A flop rebuilt on another master under its own name, with its clock, data and output nets.
proc rebuild {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "break_chains: no instance $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  if {[$inst findITerm SE] ne "NULL"} {
    [$inst findITerm SE] connect $::enable_net
  }
  return $inst
}

proc insert_before {flop inst} {
  [$inst findITerm SI] connect [[$flop findITerm SI] getNet]
  [$flop findITerm SI] connect [output_net $inst]
}

# The flop's successor, a flop or a lockup latch, must sit on its output net itself.
proc bypass {flop} {
  set input [[$flop findITerm SI] getNet]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || ($pin eq "D" && [regexp {^D[HL]L} $master])} {
      $iterm connect $input
      [$flop findITerm SI] disconnect
      return
    }
  }
  error "break_chains: [$flop getName] has no successor on its own output net"
}

set enable_net [[[chain_flop 32 1] findITerm SE] getNet]

# SYNCHRONIZER FIRST STAGE AT THE END OF CHAIN 32
set buffer [$block findInst scan_out_buffer_32]
if {$buffer eq "NULL"} {
  error "break_chains: no scan_out_buffer_32"
}
set meta [rebuild {u_spine.u_regs.u_commit.u_request_sync.meta$_DFF_P_} SDFHx1_ASAP7_75t_R]
[$meta findITerm SI] connect [[$buffer findITerm A] getNet]
[$buffer findITerm A] connect [output_net $meta]
puts "edit chain 32 ends on [$meta getName]"

# RESET SYNCHRONIZER IN CHAIN 33
set stage [rebuild {u_spine.u_core_reset_sync.stage\[1\]$_DFF_PN0_} SDFHx1_ASAP7_75t_R]
insert_before [chain_flop 33 10] $stage
puts "edit chain 33 holds [$stage getName]"

# PLAIN FLOP OUT OF CHAIN 33
set plain [chain_flop 33 20]
set plain_name [$plain getName]
bypass $plain
rebuild $plain_name DFFHQNx1_ASAP7_75t_R
puts "edit chain 33 drops $plain_name, now a plain flop"

# PCLK FLOP MOVED INTO CLK CHAIN 34
set moved [chain_flop 35 5]
bypass $moved
insert_before [chain_flop 34 10] $moved
puts "edit chain 34 holds [$moved getName] from chain 35"

# CHAIN 0 CUT AT THE SLICE
[[$block findInst u_slice0] findITerm "scan_in\[0\]"] disconnect
puts "edit chain 0 cut at u_slice0"
