source $::env(FLOW_DIR)/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
if {$level eq "qrs_top"} {
  set_routing_layers -signal M2-$top_signal_layer -clock M6-M7
}

# Runs global_route with these options and returns the total overflow from its congestion table, or -1
# where the table is missing.
proc global_route_overflow {args} {
  set failed [catch {
    with_output_to_variable text {
      global_route {*}$args
    }
  } message]
  puts $text
  if {$failed} {
    error $message
  }
  if {[regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    return $overflow
  }
  return -1
}

# global route
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Bands along the memories' pin edges keep part of their capacity for the wires into the pins
# (pin_band_adjustments in the level's settings: the band's width in um, then pairs of layer and share).
if {[info exists pin_band_adjustments]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign $pin_band_adjustments band_width layer_shares
  set bands 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    # the side that holds most of the signal pins
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
    }
    if {$west >= $east} {
      set x1 [expr {max([$die xMin], [$box xMin] - round($band_width * $dbu))}]
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
      set x2 [expr {min([$die xMax], [$box xMax] + round($band_width * $dbu))}]
    }
    set region [list [expr {double($x1) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($x2) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    foreach {layer share} $layer_shares {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $share
    }
    incr bands
  }
  puts "route: $bands pin bands of $band_width um keep part of their capacity: $layer_shares"
}
set options [list -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose]
if {$route_allow_congestion} {
  lappend options -allow_congestion
}
set global_route_overflow [global_route_overflow {*}$options]

# timing on the global routes
estimate_parasitics -global_routing
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $reports/global_route_setup_paths.txt
puts [format "route: after global routing, setup %.1f ps at ss, hold %.1f ps at ff" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# repair on the global routes, then route the changed nets again
global_route -start_incremental
# A level may bound the length of unbuffered wires here (route_max_wire_length, um), where long wires pass
# over hardened blocks whose neighbours' switching slows their edges at sign-off.
set design_options {}
if {[info exists route_max_wire_length]} {
  lappend design_options -max_wire_length $route_max_wire_length
}
repair_design {*}$design_options
repair_timing -setup -setup_margin 0.0
repair_hold $hold_margin
bar_cells
restore_port_buffers
join_regions
detailed_placement
set overflow [global_route_overflow -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt \
  -verbose]
if {$overflow >= 0} {
  set global_route_overflow $overflow
}
check_placement -verbose

# antennas on the global routes
set antenna_violations [check_antennas -report_file $reports/route_antennas_global.txt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 10
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# The router rests once its count falls too slowly, and only a new seed makes it go on from there. A few
# more calls are made while they still take the count down.
proc route_violations {} {
  global reports
  set file [open $reports/route_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set route_extra_calls 3
set violations [route_violations]
for {set call 1} {$call <= $route_extra_calls && $violations > 0} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1 \
    -or_seed [expr {$call + 1}]
  set previous $violations
  set violations [route_violations]
  puts "route: call $call with seed [expr {$call + 1}], $previous violations before, $violations after"
  if {$violations >= $previous} break
}

# counts after routing: router violations, antennas and nets left without wire
set router_violations [route_violations]
set antenna_violations [check_antennas -report_file $reports/route_antennas.txt]
set unrouted_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted_nets
  }
}

# The database is written before extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage route
source $flow/report.tcl
