source $::env(FLOW_DIR)/common.tcl
read_db $build/place.odb
load_constraints
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The top's clock is the scripted H-tree to the partitions and its own regions; each partition builds its own
# tree to the common insertion delay.
if {$level eq "qrs_top"} {
  source $flow/htree.tcl
} else {
  source $flow/cts_partition.tcl
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold with a small margin
repair_design
repair_timing -setup -setup_margin 0.0
repair_hold $hold_margin
bar_cells
restore_port_buffers
join_regions
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def
report_cts -out_file $reports/cts_tree.txt
if {$level eq "qrs_top"} {
  write_tap_report $reports/tap_arrivals_cts.txt
}
set stage cts
source $flow/report.tcl
