# SYNTHESIS WITH STAGES
# tools/synth.tcl runs unchanged; only its synthesize call gains the folder of inner stages that guide eqcheck.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
