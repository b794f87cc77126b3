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
set partitions {}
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
    lappend partitions [get_full_name $instance]
    incr copies
  }
}

# clock arrival at each register of the top's own logic, midway between early and late
proc top_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $::partitions} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) < 1e6 && abs($late) < 1e6} {
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The port delays count from the top's own registers, as they do where the partitions are read by their timing
# views. Bare clocks on the clock ports find the top register nearest the mean arrival of the top's registers and
# then give way to the constraints' own clocks. The port's driver, which the bare clocks lack, delays every register
# alike and leaves the order unchanged.
set port_clocks {clk cfg_clk}
foreach clock $port_clocks {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set port_reference {}
foreach clock $port_clocks {
  set arrivals [top_arrivals $clock]
  if {[dict size $arrivals] == 0} {
    puts "FAIL  flat_timing/$tag  no register of the top is clocked by $clock"
    exit 1
  }
  set middle [mean [dict values $arrivals]]
  set nearest {}
  dict for {name arrival} $arrivals {
    if {$nearest eq {} || abs($arrival - $middle) < abs([dict get $arrivals $nearest] - $middle)} {
      set nearest $name
    }
  }
  dict set port_reference $clock $nearest
}
delete_clock [all_clocks]
set ::port_reference $port_reference

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
dict for {clock pin} $port_reference {
  set arrivals [top_arrivals $clock]
  puts [format "reference %s  %s at %.1f ps, mean of %d registers of the top %.1f ps" $clock $pin \
    [dict get $arrivals $pin] [dict size $arrivals] [mean [dict values $arrivals]]]
}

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
foreach instance $partitions {
  dict set regions $instance {}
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

# The constraints time each interface's ports at both ends of the outside registers' window at once. A maximum
# delay binds at the late end for an input and at the early end for an output, a minimum delay the other way round.
set interfaces {
  pe0 {pe0_valid pe0_data*} pe0_ready
  pe1 {pe1_valid pe1_data*} pe1_ready
  oe oe_credit {oe_valid oe_data*}
  cfg {cfg_req cfg_we cfg_addr* cfg_wdata*} {cfg_ack cfg_rdata*}
}
set port_paths {}
foreach {interface inputs outputs} $interfaces {
  set checks [list \
    input -from $inputs max setup late input -from $inputs min hold early \
    output -to $outputs max setup early output -to $outputs min hold late]
  foreach {direction option ports side check end} $checks {
    set paths [find_timing_paths -path_delay $side $option [get_ports $ports] -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend port_paths [list $interface $direction $check $end none - -]
      continue
    }
    set path [lindex $paths 0]
    lappend port_paths [list $interface $direction $check $end [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set channel [open ${stem}_ports.txt w]
puts $channel [format "%-10s %-9s %-6s %-6s %9s  %s" interface direction check end "slack ps" path]
foreach row $port_paths {
  lassign $row interface direction check end slack from to
  set shown [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
  puts $channel [format "%-10s %-9s %-6s %-6s %9s  %s -> %s" $interface $direction $check $end $shown $from $to]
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
set worst_port {}
foreach row $port_paths {
  if {[lindex $row 4] eq "none"} {
    set worst_port $row
    break
  }
  if {$worst_port eq {} || [lindex $row 4] < [lindex $worst_port 4]} {
    set worst_port $row
  }
}
lassign $worst_port interface direction check end slack from to
if {$slack eq "none"} {
  puts "FAIL  port_window/$tag  no $check path at the $direction ports of $interface"
  set ok 0
} else {
  set state pass
  if {$slack < 0} {
    set state FAIL
    set ok 0
  }
  puts [format "%s  port_window/%s  %.1f ps, %s %s at the %s end (%s to %s), against 0 ps (%d port paths, %s)" \
    $state $tag $slack $interface $check $end $from $to [llength $port_paths] ${stem}_ports.txt]
}
exit [expr {$ok ? 0 : 1}]
