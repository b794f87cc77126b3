set summary $reports/${stage}_summary.txt

# timing: setup at ss, hold at ff
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -violators > $reports/${stage}_violators.txt

# cells: count, area, threshold flavour and hold buffers, without taps and fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

# clock arrival at ss on register clock pins, without macros and clock gates, once the tree is built
set latencies {}
if {[get_property [lindex [all_clocks] 0] is_propagated]} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[$block findITerm [get_full_name $pin]] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9 && $arrival < 1e9} {
      lappend latencies $arrival
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set die [$block getDieArea]

set out [open $summary w]
puts $out [format "outline_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $out [format "setup_wns_ss_ps %.1f" [expr {$setup_wns}]]
puts $out [format "setup_tns_ss_ps %.1f" [expr {$setup_tns}]]
puts $out [format "hold_wns_ff_ps %.1f" [expr {$hold_wns}]]
puts $out [format "hold_tns_ff_ps %.1f" [expr {$hold_tns}]]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
puts $out [format "hold_buffers %d" $hold_buffers]
puts $out [format "hold_buffer_area_share %.3f" [expr {$hold_area / $cell_area}]]
if {[llength $latencies] > 0} {
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  puts $out [format "clock_latency_max_ss_ps %.1f" $latest]
  puts $out [format "clock_latency_mean_ss_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $out [format "clock_skew_ss_ps %.1f" [expr {$latest - $earliest}]]
}

# routing figures, where the stage has them
foreach name {global_route_overflow router_violations antenna_violations unrouted_nets} {
  if {[info exists $name]} {
    puts $out "$name [set $name]"
  }
}
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "row_area_um2 %.1f" $row_area]
puts $out [format "utilization_of_rows %.3f" [expr {$cell_area / $row_area}]]
close $out
puts [read [open $summary]]
