set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]

# LIBRARIES
# Standard cells first, because the first Liberty sets the units (ps, fF); the memories' views come last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# RULES
# Registers keep their names, values and polarity, so that sign-off and the scan swap can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# UNITS
# Units keep their hierarchy, so every cell's name starts with its unit's instance path.
set declared {}
foreach source $::env(SYNTH_SOURCES) {
  set file [open $source]
  foreach {line name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $file]] {
    lappend declared $name
  }
  close $file
}
foreach module [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}] {
  if {$module in $declared} {
    set_keep_hierarchy $module
  }
}
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where their enable is tied on.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -effort medium

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_checks -path_count 100000 -format end -digits 1 > $report_dir/synth_endpoints.txt
write_netlist -flat -paths $netlist
