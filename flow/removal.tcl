# Removal at the reset synchronizers in shift mode, on the database of the clock tree stage.
#
# In shift the tester drives rst_n against the clock at its mean arrival, and the synchronizers' asynchronous pins
# must release after their own clock edge. The core synchronizer sits on a late branch of the tree, so its
# removal failed at sign-off by 37 ps (run R13), which the hold repair does not mend, since it leaves asynchronous
# pins alone. This session reads the shift-mode constraints with removal checks on and puts buffers, kept from
# later repairs, in front of each failing pin until every such check meets the margin at ss and ff. Buffers add
# delay only between rst_n and the synchronizers, which in functional mode have the bound of one core cycle.
#
# The Makefile runs it with SIGNOFF_MODE=shift, after flow/cts.tcl, on the top alone.
source $::env(FLOW_DIR)/common.tcl
if {$::env(SIGNOFF_MODE) ne "shift"} {
  error "removal: runs on the shift-mode constraints, not $::env(SIGNOFF_MODE)"
}
set sta_recovery_removal_checks_enabled 1
read_db $build/cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sign-off read this removal 11.5 ps (SS) and 6 ps (FF) worse than the flow's own extraction did (run R13).
set removal_margin 25.0
set removal_buffer BUFx2_ASAP7_75t_R
set removal_most_buffers 16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# asynchronous reset pins of the registers, and the worst removal slack at each over both corners (ps)
set async_pins {}
foreach pin [get_pins -hierarchical */RESETN] {
  lappend async_pins $pin
}
if {[llength $async_pins] == 0} {
  error "removal: no asynchronous reset pins found"
}
proc removal_slacks {pins} {
  set found {}
  foreach pin $pins {
    set worst ""
    foreach corner {ss ff} {
      set path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1]
      if {[llength $path] == 0} continue
      set slack [get_property [lindex $path 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      dict set found [get_full_name $pin] $worst
    }
  }
  return $found
}

set slacks [removal_slacks $async_pins]
if {[dict size $slacks] == 0} {
  error "removal: no removal check is timed at [llength $async_pins] asynchronous pins"
}
dict for {name slack} $slacks {
  puts [format "removal: %s %.1f ps before" $name $slack]
}

set inserted {}
for {set round 0} {$round < $removal_most_buffers} {incr round} {
  set failing {}
  dict for {name slack} $slacks {
    if {$slack < $removal_margin} {
      lappend failing $name
    }
  }
  if {[llength $failing] == 0} break
  # one buffer in front of all failing pins of the same net, beside the first of them
  set by_net {}
  foreach name $failing {
    set iterm [$block findITerm $name]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    set buffer [insert_buffer -buffer_cell $removal_buffer -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name removal_delay -net_name removal_delay_net]
    lappend inserted $buffer
  }
  # only the new buffers move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string first removal_delay [$inst getName]] != 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set slacks [removal_slacks $async_pins]
}

set worst [tcl::mathfunc::min {*}[dict values $slacks]]
foreach inst [$block getInsts] {
  if {[string first removal_delay [$inst getName]] == 0} {
    $inst setDoNotTouch 1
  }
}
puts [format "removal: %d buffers, worst removal slack %.1f ps (margin %.1f ps)" [llength $inserted] $worst \
  $removal_margin]
if {$worst < $removal_margin} {
  error "removal: $removal_most_buffers rounds left removal at $worst ps"
}
check_placement -verbose
if {[llength $inserted] > 0} {
  write_db $build/cts.odb
  write_def $build/cts.def
}
