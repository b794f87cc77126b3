# Hold on ends that the routed repair left short because setup could not pay for a hold cell, on the top alone.
# The cells on such an end's hold path take their next slower flavour (SLVT to LVT to RVT), one at a time, while the
# setup slack through the cell stays above the repair's setup margin at SS. A flavour keeps the cell's footprint and
# pins, so the routing stays as it is. The routed repair of run R31 left oe_credit to u_egress.credit at -1.5 ps of
# hold at FF with 11.9 ps of setup at SS, where its smallest SLVT buffer cost about 16 ps at SS.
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

set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_ease_target -group_path_count $hold_ease_ends \
    -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}

set swapped 0
foreach end $ends {
  set hold [end_hold $end]
  set before $hold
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
puts "hold ease: $swapped cells swapped to a slower flavour on [llength $ends] ends under $hold_ease_target ps"
if {$swapped > 0} {
  write_db $build/eco.odb
}
