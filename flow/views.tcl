source $::env(FLOW_DIR)/common.tcl
set stage $::env(VIEW_STAGE)
set corner [lindex $corners 0]
read_db $build/$stage.odb

# The views are written from a copy of the constraints without driving cells, because the timing model
# would count a port's driving cell into every arc.
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set file [open $build/views_$corner.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $file $line
  }
}
close $file
set ::env(SDC_FILE) $build/views_$corner.sdc

if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_constraints
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# parasitics of the stage
switch $stage {
  final {
    read_spef -corner $corner $build/${level}_$corner.spef
  }
  route {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  }
  default {
    estimate_parasitics -placement
  }
}

write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
