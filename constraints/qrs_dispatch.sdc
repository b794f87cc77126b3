set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# core clock
set period [dict get {func 800 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the register files have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan is idle in functional mode, so the shift paths are not timed there. The layout flow leaves scan_en free
# (::scan_en_free), so that its hold repair also covers the scan-enable and scan-data paths of shift mode.
if {$mode eq "func" && ![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the partition pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# the partition's timing views leave the clock's driver out, because they would count it into every arc
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A path between partitions has 776 ps after the setup uncertainty. The launching partition keeps 176 ps for
# clock-to-output and output buffers, the top wire gets 424 ps, and the capturing partition keeps 176 ps for
# input buffers and setup. So every partition port leaves 600 ps outside. Shift gives the tester a fifth of the period.
set tester [expr {0.2 * $period}]
set boundary [expr {$mode eq "shift" ? $tester : 600}]

# Data between partitions leaves a register and crosses the top through at least one repeater and its wire,
# which take more than 15 ps at FF, so an input may count on that much. Outputs keep the plain hold check at 0,
# and the flat timing of the top checks the sum.
set hold_floor 15

# reset from the top
set_input_delay {*}$outside -max $boundary [get_ports rst_n]
set_input_delay {*}$outside -min $hold_floor [get_ports rst_n]
set_output_delay {*}$outside -max $boundary [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# offers and verdicts with the banks
set_input_delay {*}$outside -max $boundary [get_ports off_*]
set_input_delay {*}$outside -min $hold_floor [get_ports off_*]
set_output_delay {*}$outside -max $boundary [get_ports vrd_*]
set_output_delay {*}$outside -min 0 [get_ports vrd_*]

# quotes and credits with the egress registers
set_output_delay {*}$outside -max $boundary [get_ports qt_*]
set_output_delay {*}$outside -min 0 [get_ports qt_*]
set_input_delay {*}$outside -max $boundary [get_ports credit]
set_input_delay {*}$outside -min $hold_floor [get_ports credit]

# configuration bus
set_input_delay {*}$outside -max $boundary [get_ports {cb_req cb_we cb_addr* cb_wdata*}]
set_input_delay {*}$outside -min $hold_floor [get_ports {cb_req cb_we cb_addr* cb_wdata*}]
set_output_delay {*}$outside -max $boundary [get_ports {cb_ack cb_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cb_ack cb_rdata*}]

# scan
set_input_delay {*}$outside -max $tester [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $tester [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
