source $::env(FLOW_DIR)/common.tcl
read_db $build/route.odb

# parasitics of the routed database for the repair stage, which reads them instead of extracting
define_process_corner -ext_model_index 0 X
set options {}
if {$extract_despite_faults} {
  lappend options -allow_connection_faults
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$options
write_spef $build/route_extracted.spef
