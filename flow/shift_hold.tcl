# Hold in shift mode from the reset ports, on the routed database of the repair stage, on the top alone.
#
# The routed repair times the functional mode, in which test_mode holds the reset synchronizers' bypass closed and
# the resets have no hold check; every other shift-mode path is one that it times too, since it leaves scan_en
# free. In shift the bypass carries rst_n to the registers behind it, and that path met hold at FF by -4.1 ps at
# sign-off, through buffers that the routed repair had put on the bypass's output net for functional setup (run
# R26). Padding those pins at the clock tree moved the rest of the layout and cost oe_credit 21.6 ps of setup (run
# R26k), so the mend is made here, after routing, with new cells alone, at the ends of paths from the reset ports.
#
# The Makefile runs this file three times after flow/eco.tcl, each in a session of its own, one corner loaded:
#   SHIFT_HOLD_STEP=extract  parasitics of eco.odb, since extraction drops the router's patches from the database
#   SHIFT_HOLD_STEP=protect  functional mode at SS: pins with less setup slack than shift_hold_setup_floor
#   SHIFT_HOLD_STEP=repair   shift mode at FF: a delay cell in front of each other pin whose hold from a reset port
#                            is under shift_hold_margin, round by round, then legalization of the new cells and
#                            routing of their nets; eco.odb is written again only where a cell was added
source $::env(FLOW_DIR)/common.tcl
set step $::env(SHIFT_HOLD_STEP)
set corner [lindex $corners 0]

# The flow's extraction put the clock of u_cfg_port.u_bus.region_rst_n 17 ps earlier at FF than sign-off's did, on
# the register port's branch of the H-tree, and read that end's hold from rst_n at +14.9 ps where sign-off read
# -4.1 ps (run R26). The margin is that of the removal stage at the clock tree.
set shift_hold_margin 25.0
# A delay cell costs up to about 40 ps at SS, so only ends with a fifth of the functional period to spare get one.
set shift_hold_setup_floor 160.0
set shift_hold_cell HB1xp67_ASAP7_75t_R
set shift_hold_rounds 4

read_db $build/eco.odb
set block [ord::get_db_block]

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  set options {}
  if {$extract_despite_faults} {
    lappend options -allow_connection_faults
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$options
  write_spef $build/eco_extracted.spef
  puts "shift hold: eco.odb extracted"
  exit
}

set ::clock_tree_built 1
if {$step eq "protect"} {
  if {$::env(SIGNOFF_MODE) ne "func" || $corner ne "ss"} {
    error "shift hold: the protect step runs in functional mode at SS, not $::env(SIGNOFF_MODE) at $corner"
  }
  source $build/setup_reference.tcl
  source $build/hold_reference.tcl
} elseif {$step eq "repair"} {
  if {$::env(SIGNOFF_MODE) ne "shift" || $corner ne "ff"} {
    error "shift hold: the repair step runs in shift mode at FF, not $::env(SIGNOFF_MODE) at $corner"
  }
} else {
  error "shift hold: unknown step $step"
}
load_constraints
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/eco_extracted.spef

if {$step eq "protect"} {
  set file [open $build/shift_hold_protected.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max $shift_hold_setup_floor \
      -group_path_count 1000000 -endpoint_path_count 1] {
    puts $file [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
  }
  close $file
  puts [format "shift hold: %d ends within %.0f ps of functional setup at ss" $count $shift_hold_setup_floor]
  exit
}

# repair
set protected {}
set file [open $build/shift_hold_protected.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    error "shift hold: unparsed line in shift_hold_protected.txt: $line"
  }
  dict set protected [lindex $line 0] [lindex $line 1]
}
close $file

set_routing_layers -signal M2-$top_signal_layer -clock M6-M7
set dbu [$block getDbUnitsPerMicron]

# pins that paths from the reset ports reach with less hold slack than the margin, with their worst slack
proc shift_hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -from [get_ports {rst_n cfg_rst_n}] -path_delay min -corner ff \
      -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    dict set ends [get_full_name $pin] [get_property $path slack]
  }
  return $ends
}

set ends [shift_hold_ends $shift_hold_margin]
dict for {name slack} $ends {
  set note ""
  if {[dict exists $protected $name]} {
    set note [format ", functional setup %.1f ps: left" [dict get $protected $name]]
  }
  puts [format "shift hold: %s %.1f ps before%s" $name $slack $note]
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
set inserted {}
for {set round 0} {$round < $shift_hold_rounds} {incr round} {
  set mend {}
  dict for {name slack} $ends {
    if {[dict exists $protected $name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "shift hold: no pin $name in the database"
    }
    lappend mend $iterm
  }
  if {[llength $mend] == 0} break
  # each delay cell beside the pin that it pads
  foreach iterm $mend {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend inserted [insert_buffer -buffer_cell $shift_hold_cell -load_pins [list [get_pins [$iterm getName]]] \
      -location [list $x $y] -buffer_name shift_hold -net_name shift_hold_net]
  }
  # only the new cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string first shift_hold [$inst getName]] != 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # new nets take estimates from the placement, every other net its extracted wires again
  estimate_parasitics -placement
  read_spef -corner $corner $build/eco_extracted.spef
  set ends [shift_hold_ends $shift_hold_margin]
}
check_placement -verbose

set left 0
dict for {name slack} $ends {
  puts [format "shift hold: %s %.1f ps after" $name $slack]
  if {$slack < 0} {
    incr left
  }
}
puts [format "shift hold: %d delay cells in %d rounds, %d ends under %.1f ps, %d of them short of hold" \
  [llength $inserted] $round [dict size $ends] $shift_hold_margin $left]

if {[llength $inserted] == 0} {
  global_route -end_incremental
  exit
}

# Nets of every new or moved cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "shift hold: %d nets of changed cells to route again" [dict size $touched]]
global_route -end_incremental -congestion_report_file $reports/shift_hold_congestion.rpt
detailed_route -output_drc $reports/shift_hold_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set file [open $reports/shift_hold_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "shift hold: $router_violations router violations after routing"
if {$router_violations > 0} {
  error "shift hold: the router left $router_violations violations (reports/shift_hold_drc.rpt)"
}
foreach inst [$block getInsts] {
  if {[string first shift_hold [$inst getName]] == 0} {
    $inst setDoNotTouch 1
  }
}
write_db $build/eco.odb
write_def $build/eco.def
