set top $::env(DESIGN_TOP)
set results $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# standard cells first, since the first file sets the units and the flop flavour
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
foreach file $::env(MACRO_LIB_FILES) {
  read_liberty $file
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# hardened partitions stay instances of the top
set rtl_options [list -top $top]
foreach module $::env(BLACK_BOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $::env(RTL_FILES)

# the rtl check pairs every register of the source with a flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# instantiated clock gates stay, also those held open
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize
write_netlist $results/synth.v

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_design_area > $results/synth_area.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
report_checks -path_count 10 > $results/synth_paths.txt
