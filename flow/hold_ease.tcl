# Port paths whose hold at FF and setup at SS leave little room between them, on the top alone. Ends short of
# hold, and register ends short of the setup floor at SS, first try every flavour twin of the end's register: a
# register's setup and hold times differ by flavour, and on oe_credit to u_egress.credit the SLVT twin of the LVT
# register gave 1.8 ps more hold at FF and 3.6 ps more setup at SS in sign-off timing of run R31's layout. The
# twin whose lesser excess over the hold target and the setup floor is largest stays, while the paths that the
# register starts keep the hold target. Ends still short of hold then slow the cells on their hold path to the
# next flavour (SLVT to LVT to RVT), one at a time, while the setup through the cell stays above the floor. A
# flavour keeps the cell's footprint and pins, so the routing stays as it is.
#
# The Makefile runs this file after the extraction step of flow/shift_hold.tcl, in functional mode with both corners.
source $::env(FLOW_DIR)/common.tcl

set hold_ease_target 1.0
set hold_ease_setup_floor 5.0
set hold_ease_ends 50

read_db $build/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $build/setup_reference.tcl
source $build/hold_reference.tcl
load_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_extracted.spef
}

proc end_hold {end} {
  set slack 1e9
  foreach path [find_timing_paths -to $end -path_delay min] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc pin_setup {pin} {
  set slack 1e9
  foreach path [find_timing_paths -through $pin -path_delay max -corner ss] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc end_setup {end} {
  set slack 1e9
  foreach path [find_timing_paths -to $end -path_delay max -corner ss] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc launch_hold {inst} {
  set slack 1e9
  foreach path [find_timing_paths -from $inst -path_delay min] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# the end's register: each flavour twin of its master, keeping the one whose lesser excess over the hold target
# and the setup floor is largest, as long as the paths that it starts keep the hold target
proc ease_register {end} {
  global hold_ease_target hold_ease_setup_floor
  set inst [get_property $end instance]
  set master [get_property [get_property $inst liberty_cell] name]
  set hold [end_hold $end]
  if {![regexp {^((SDF|DFF)[^_]*_ASAP7_75t_)(SL|L|R)$} $master - stem]} {
    return [list $hold 0]
  }
  set original [lindex [get_lib_cells */$master] 0]
  set best $original
  set best_hold $hold
  set best_score [expr {min($hold - $hold_ease_target, [end_setup $end] - $hold_ease_setup_floor)}]
  foreach flavour {SL L R} {
    if {"$stem$flavour" eq $master} continue
    set twin [get_lib_cells -quiet */$stem$flavour]
    if {[llength $twin] == 0 || [get_property [lindex $twin 0] dont_use]} continue
    replace_cell $inst [lindex $twin 0]
    set eased [end_hold $end]
    set setup [end_setup $end]
    set onward [launch_hold $inst]
    puts [format "hold ease: register %s to %s, hold %.1f to %.1f ps, setup %.1f ps, hold from it %.1f ps" \
      [get_full_name $inst] $stem$flavour $hold $eased $setup $onward]
    set score [expr {min($eased - $hold_ease_target, $setup - $hold_ease_setup_floor)}]
    if {$score > $best_score && $onward >= $hold_ease_target} {
      set best [lindex $twin 0]
      set best_hold $eased
      set best_score $score
    }
  }
  replace_cell $inst $best
  return [list $best_hold [expr {$best ne $original}]]
}

# ends short of hold at ff, and register ends short of the setup floor at ss
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_ease_target -group_path_count $hold_ease_ends \
    -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -path_delay max -corner ss -slack_max $hold_ease_setup_floor \
    -group_path_count $hold_ease_ends -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port] || $end in $ends} continue
  lappend ends $end
}

set swapped 0
foreach end $ends {
  set before [end_hold $end]
  lassign [ease_register $end] hold changed
  incr swapped $changed
  set cells {}
  foreach path [find_timing_paths -to $end -path_delay min] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend cells [list [get_property $pin instance] $pin]
    }
  }
  foreach cell $cells {
    lassign $cell inst pin
    while {$hold < $hold_ease_target} {
      set master [get_property [get_property $inst liberty_cell] name]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} break
      if {[regexp {^(.*_ASAP7_75t_)SL$} $master - stem]} {
        set slower ${stem}L
      } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master - stem]} {
        set slower ${stem}R
      } else {
        break
      }
      set twin [get_lib_cells -quiet */$slower]
      if {[llength $twin] == 0 || [get_property [lindex $twin 0] dont_use]} break
      set original [lindex [get_lib_cells */$master] 0]
      replace_cell $inst [lindex $twin 0]
      set eased [end_hold $end]
      set setup [pin_setup $pin]
      puts [format "hold ease: %s to %s, hold %.1f to %.1f ps, setup through it %.1f ps" [get_full_name $inst] \
        $slower $hold $eased $setup]
      if {$eased <= $hold || $setup < $hold_ease_setup_floor} {
        replace_cell $inst $original
        break
      }
      set hold $eased
      incr swapped
    }
  }
  puts [format "hold ease: %s from %.1f to %.1f ps" [get_full_name $end] $before $hold]
}
puts "hold ease: $swapped cells swapped to another flavour on [llength $ends] ends under $hold_ease_target ps of hold or $hold_ease_setup_floor ps of setup"
if {$swapped > 0} {
  write_db $build/eco.odb
}
