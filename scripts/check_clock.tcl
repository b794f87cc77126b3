set design qrs_top
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
set corner [string tolower $::env(CORNER)]
set ::SIGNOFF_MODE func
set sdc constraints/$design.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set insertion_limit 650.0
if {[info exists ::env(INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(INSERTION_LIMIT_PS)
}
set skew_limit 120.0
if {[info exists ::env(SKEW_LIMIT_PS)]} {
  set skew_limit $::env(SKEW_LIMIT_PS)
}
set tag clock/$design/$corner

# inputs: netlists of every level read, then each level's parasitics as pairs of module and file
set libraries [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIB_FILES)]
set parasitics $::env(PARASITICS)
foreach file [concat $libraries $::env(NETLISTS) [dict values $parasitics] [list $sdc]] {
  if {![file readable $file]} {
    puts "FAIL  $tag  cannot read $file"
    exit 1
  }
}
if {![dict exists $parasitics $design]} {
  puts "FAIL  $tag  no parasitics for $design"
  exit 1
}

define_corners $corner
foreach file $libraries {
  read_liberty $file
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $design

# each copy of a partition gets that level's parasitics under its own instance path
dict for {module file} $parasitics {
  if {$module eq $design} {
    read_spef $file
    continue
  }
  set instances [get_cells -quiet * -filter "ref_name == $module"]
  if {[llength $instances] == 0} {
    puts "FAIL  $tag  no instance of $module in $design"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $file
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates and dividers are part of the tree, not its sinks, so a register that drives a clock is left out.
# Latches (the scan lockups) work on the falling edge and are left out too.
set clock [lindex [get_clocks clk] 0]
set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
set arrivals {}
set unclocked 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set drives_clock 0
  foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lappend arrivals [list [expr {$arrival - $edge}] [get_full_name $pin]]
}
if {[llength $arrivals] == 0 || $unclocked > 0} {
  puts "FAIL  $tag  [llength $arrivals] registers with a clock arrival, $unclocked without"
  exit 1
}

set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
puts [format "%s  %s  insertion %.1f ps against %.0f ps, skew %.1f ps against %.0f ps, over %d registers (latest %s, earliest %s)" \
  [expr {$ok ? "pass" : "FAIL"}] $tag $latest $insertion_limit $skew $skew_limit [llength $arrivals] $latest_pin $earliest_pin]
exit [expr {$ok ? 0 : 1}]
