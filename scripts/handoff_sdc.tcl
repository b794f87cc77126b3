source $::env(FLOW_DIR)/common.tcl
read_db $build/final.odb

# The reference pins of the port budgets are chosen from the extracted arrivals, as in sign-off.
foreach corner $corners {
  read_spef -corner $corner $build/${level}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
