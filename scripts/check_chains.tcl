read_db $::env(DB_IN)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set exclude $::env(SCAN_EXCLUDE)
set misses {}

proc figure {key value {ok 1}} {
  puts "$key $value"
  if {!$ok} {
    lappend ::misses $key
  }
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [master_of $inst]]
}

proc is_plain_flop {inst} {
  return [regexp {^DFF} [master_of $inst]]
}

proc is_path_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [master_of $inst]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# The input port at the root of a clock pin's net, through buffers, inverters and clock gates.
proc clock_root {net} {
  if {[info exists ::roots($net)]} {
    return $::roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input ""
      if {[regexp {^ICG} [master_of $inst]]} {
        set input [$inst findITerm CLK]
      } elseif {[is_path_cell $inst]} {
        set input [$inst findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set ::roots($net) $root
  return $root
}

proc domain_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clock_root [$iterm getNet]]
}

# SYNCHRONIZERS
# A synchronizer flop is named by the exclusion pattern. Its first stage is the one whose data does not come,
# through buffers and inverters, from a flop of the same synchronizer.
proc group_of {name} {
  regsub {[./][^./]*$} $name "" group
  return $group
}

proc source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_path_cell $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_sync {inst} {
  return [regexp $::exclude [$inst getName]]
}

proc is_reset_sync {inst} {
  if {![is_sync $inst]} {
    return 0
  }
  return [expr {[regexp {reset_sync} [$inst getName]] || [[$inst getMaster] findMTerm RESETN] ne "NULL"}]
}

proc is_sync_first_stage {inst} {
  if {![is_sync $inst]} {
    return 0
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 1
  }
  set source [source_flop [$data getNet]]
  if {$source eq "" || ![is_sync $source]} {
    return 1
  }
  return [expr {[group_of [$source getName]] ne [group_of [$inst getName]]}]
}

# SCAN ENABLE
# The nets that scan_en reaches through buffers.
set enable_nets {}
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  set frontier [list [$enable_port getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [master_of $inst]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
          lappend frontier $output
        }
      }
    }
  }
}

# CHAIN ELEMENTS
# The scan elements that a net reaches through buffers and inverters: {kind object} pairs, where a kind is
# flop, latch, block (with the block's chain index) or end (with the scan output's index).
proc scan_sinks {net} {
  set sinks {}
  set frontier [list $net]
  set seen [dict create $net 1]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend sinks [list end $index]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend sinks [list block [list $inst $index]]
        }
      } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^D[HL]L} [$master getName]] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[is_path_cell $inst] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend frontier $output
        }
      }
    }
  }
  return $sinks
}

# Flops of each chain of the hardened block, from its own check.
set block_lengths {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  set file [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+) (\d+)} $line -> index length]} {
      dict set block_lengths $index $length
    }
  }
  close $file
}

# TRACE
set chained [dict create]
set complete 0
set broken 0
set port_mismatches 0
set crossings 0
set ends_on_sync 0
set reset_syncs 0
set syncs_in_chain 0
set enable_misses 0
set lockup_latches 0
set lengths {}
set table {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set inputs $index $bterm
  }
}
foreach index [lsort -integer [dict keys $inputs]] {
  set net [[dict get $inputs $index] getNet]
  set length 0
  set domains {}
  set previous ""
  set crossed 0
  set last ""
  set state open
  while {$state eq "open"} {
    if {$net eq "NULL"} {
      set state broken
      break
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      puts "chain $index: [llength $sinks] scan elements after $length flops"
      set state broken
      break
    }
    lassign [lindex $sinks 0] kind object
    switch $kind {
      end {
        set state [expr {$object == $index ? "complete" : "mismatch"}]
      }
      latch {
        incr lockup_latches
        set previous ""
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if {[dict exists $chained $object]} {
          puts "chain $index: loops back to [$object getName]"
          set state broken
          break
        }
        dict set chained $object $index
        incr length
        set domain [domain_of $object CLK]
        if {$previous ne "" && $domain ne $previous} {
          set crossed 1
        }
        set previous $domain
        dict set domains $domain 1
        if {[is_sync $object]} {
          incr syncs_in_chain
        }
        if {[is_reset_sync $object]} {
          incr reset_syncs
        }
        set enable [$object findITerm SE]
        if {[$enable getNet] eq "NULL" || ![dict exists $enable_nets [$enable getNet]]} {
          incr enable_misses
        }
        set last $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        lassign $object inst inner
        if {![dict exists $block_lengths $inner]} {
          error "check_chains: no length for chain $inner of [$inst getName]; give the block's table in BLOCK_CHAINS"
        }
        incr length [dict get $block_lengths $inner]
        set domain [domain_of $inst clk]
        if {$previous ne "" && $domain ne $previous} {
          set crossed 1
        }
        set previous $domain
        dict set domains $domain 1
        set last ""
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
    }
  }

  switch $state {
    complete {
      incr complete
      lappend lengths $length
      if {$crossed} {
        incr crossings
      }
      if {$last ne "" && [is_sync_first_stage $last]} {
        incr ends_on_sync
      }
      puts "chain_${index}_length $length"
      puts "chain_${index}_domains [join [dict keys $domains] ,]"
      lappend table "$index $length [join [dict keys $domains] ,]"
    }
    mismatch {
      incr port_mismatches
    }
    default {
      incr broken
    }
  }
}

# FLOPS OUTSIDE THE CHAINS
set unscanned 0
set unchained 0
set excluded 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
    incr unchained
  } elseif {[is_plain_flop $inst]} {
    if {[is_sync $inst]} {
      incr excluded
    } else {
      incr unscanned
      if {$unscanned <= 10} {
        puts "unscanned [$inst getName]"
      }
    }
  }
}

# FIGURES
set expected $::env(EXPECTED_CHAINS)
figure chains $complete [expr {$complete == $expected}]
figure chains_expected $expected
if {[llength $lengths]} {
  figure chain_length_max [tcl::mathfunc::max {*}$lengths]
  figure chain_length_min [tcl::mathfunc::min {*}$lengths]
} else {
  figure chain_length_max 0 0
}
figure chains_broken $broken [expr {$broken == 0}]
figure chain_port_mismatches $port_mismatches [expr {$port_mismatches == 0}]
figure chain_domain_crossings $crossings [expr {$crossings == 0}]
figure lockup_latches $lockup_latches
figure chain_ends_on_sync_first_stage $ends_on_sync [expr {$ends_on_sync == 0}]
figure reset_sync_in_chain $reset_syncs [expr {$reset_syncs == 0}]
figure sync_flops_in_chain $syncs_in_chain
figure scan_enable_misses $enable_misses [expr {$enable_misses == 0}]
figure unscanned_flops $unscanned [expr {$unscanned == 0}]
figure unchained_scan_flops $unchained [expr {$unchained == 0}]
figure excluded_sync_flops $excluded

if {[info exists ::env(CHAINS_OUT)]} {
  set file [open $::env(CHAINS_OUT) w]
  puts $file [join $table "\n"]
  close $file
}

if {[llength $misses]} {
  puts "missed [join $misses { }]"
  exit 1
}
