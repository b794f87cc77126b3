set design qrs_top
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
set corner [string tolower $::env(CORNER)]
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set ::SIGNOFF_MODE $mode
set sdc constraints/$design.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set tag $mode/$corner

# inputs: netlists of every level, then each level's parasitics as pairs of module and file
set libraries [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIB_FILES)]
set parasitics $::env(PARASITICS)
foreach file [concat $libraries $::env(NETLISTS) [dict values $parasitics] [list $sdc]] {
  if {![file readable $file]} {
    puts "FAIL  flat_timing/$tag  cannot read $file"
    exit 1
  }
}
if {![dict exists $parasitics $design]} {
  puts "FAIL  flat_timing/$tag  no parasitics for $design"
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

# Each copy of a partition gets that level's parasitics under its own instance path.
set copies 0
dict for {module file} $parasitics {
  if {$module eq $design} {
    read_spef $file
    continue
  }
  set instances [get_cells -quiet * -filter "ref_name == $module"]
  if {[llength $instances] == 0} {
    puts "FAIL  flat_timing/$tag  no instance of $module in $design"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $file
    incr copies
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# setup and hold over the whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set reports build/targets
if {[info exists ::env(REPORT_DIR)]} {
  set reports $::env(REPORT_DIR)
}
file mkdir $reports
set stem $reports/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${stem}_hold.txt

# registers by region: each partition instance, and the top's own logic
set regions {}
foreach module [dict keys $parasitics] {
  if {$module ne $design} {
    foreach instance [get_cells * -filter "ref_name == $module"] {
      dict set regions [get_full_name $instance] {}
    }
  }
}
set top_registers {}
foreach register [all_registers -cells] {
  set head [lindex [split [get_full_name $register] /] 0]
  if {[dict exists $regions $head]} {
    dict lappend regions $head $register
  } else {
    lappend top_registers $register
  }
}
dict set regions top $top_registers

# hold on every path that leaves a region, into another partition or into the top, worst path at each endpoint
set crossings {}
dict for {from from_cells} $regions {
  if {[llength $from_cells] == 0} continue
  set to_cells {}
  dict for {to cells} $regions {
    if {$to ne $from} {
      lappend to_cells {*}$cells
    }
  }
  if {[llength $to_cells] == 0} continue
  set worst {}
  foreach path [find_timing_paths -path_delay min -from $from_cells -to $to_cells -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set head [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
    set to [expr {[dict exists $regions $head] ? $head : "top"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $to] || $slack < [dict get $worst $to]} {
      dict set worst $to $slack
    }
  }
  dict for {to slack} $worst {
    lappend crossings [list $from $to $slack]
  }
}
set channel [open ${stem}_crossings.txt w]
foreach crossing [lsort -real -index 2 $crossings] {
  puts $channel [format "%-12s %-12s %8.1f" {*}$crossing]
}
close $channel

set worst_crossing {}
foreach crossing $crossings {
  if {$worst_crossing eq {} || [lindex $crossing 2] < [lindex $worst_crossing 2]} {
    set worst_crossing $crossing
  }
}

set ok 1
foreach {kind slack} [list setup $setup hold $hold] {
  set state pass
  if {$slack < 0} {
    set state FAIL
    set ok 0
  }
  puts [format "%s  flat_%s/%s  %.1f ps against 0 ps (%d partition copies with parasitics)" $state $kind $tag $slack $copies]
}
if {$worst_crossing eq {}} {
  puts "FAIL  crossing_hold/$tag  no path found between partitions or into the top"
  set ok 0
} else {
  lassign $worst_crossing from to slack
  set state pass
  if {$slack < 0} {
    set state FAIL
    set ok 0
  }
  puts [format "%s  crossing_hold/%s  %.1f ps from %s to %s against 0 ps (%d region pairs, %s)" \
    $state $tag $slack $from $to [llength $crossings] ${stem}_crossings.txt]
}
exit [expr {$ok ? 0 : 1}]
