source [file join [file dirname [info script]] targets.tcl]

set ::figure_file [open $::env(TARGET_OUT) w]
set ::misses {}

proc figure {key value} {
  puts $::figure_file "$key $value"
  puts "$key $value"
}

# A judged figure is printed with its limit; a miss is recorded under its key.
proc judge {key value limit ok} {
  figure $key $value
  figure limit_$key $limit
  if {!$ok} {
    lappend ::misses $key
  }
}

proc finish {} {
  figure misses [llength $::misses]
  if {[llength $::misses]} {
    figure missed [join $::misses " "]
  }
  close $::figure_file
  exit [expr {[llength $::misses] > 0}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Cells as the sign-off command counts them: standard cells without fill, decap (a spacer in ASAP7) or taps.
proc is_counted_cell {master} {
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] &&
                [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc read_target_db {} {
  read_db $::env(DB_IN)
  if {[info exists ::env(TARGET_EDIT)]} {
    source $::env(TARGET_EDIT)
    figure edit $::env(TARGET_EDIT)
  }
  figure level [[ord::get_db_block] getName]
  figure database $::env(DB_IN)
}
