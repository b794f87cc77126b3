source $::env(FLOW_DIR)/common.tcl
set stage $::env(VIEW_STAGE)
read_db $build/$stage.odb

# the clock port's driver stays out of the views, or every arc would count it
set ::block_views 1
load_constraints
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
