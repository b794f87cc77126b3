# the flow's synthesis, with its inner stages kept as hints for the proof
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(EQCHECK_STAGES) {*}$args
}

source tools/synth.tcl
