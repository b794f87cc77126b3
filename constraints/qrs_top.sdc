set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# core clock and register port clock
set period [dict get {func 800 shift 10000} $mode]
set port_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $port_period [get_ports cfg_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the partitions' macros have a typical view only, so they take twice the derate in flat timing
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# Scan and the reset bypass are idle in functional mode. The layout flow leaves scan_en free (::scan_en_free),
# so that its hold repair also covers the scan-enable and scan-data paths of shift mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# in shift the reset synchronizers are bypassed, while the scan enable stays free and is timed from the tester
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the top register nearest the mean clock arrival of the top's own registers. Flat timing,
# which also sees the partitions' registers, finds that register itself and names it in ::port_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set register_port [list -clock cfg_clk -reference_pin [get_pins [dict get $::port_reference cfg_clk]]]
} else {
  set outside [at_mean_arrival clk]
  set register_port [at_mean_arrival cfg_clk]
}
# The layout flow loads both corners, and its own pick of that register lay up to 7 ps from sign-off's at FF, where
# the port paths' hold binds (runs R24 and R26). Its routed repair therefore names the registers found at SS and at
# FF alone in ::setup_reference and ::hold_reference, which the maximum and minimum delays of the windowed ports
# take.
set outside_min $outside
set register_port_min $register_port
set outside_max $outside
set register_port_max $register_port
if {[info exists ::setup_reference]} {
  set outside_max [list -clock clk -reference_pin [get_pins [dict get $::setup_reference clk]]]
  set register_port_max [list -clock cfg_clk -reference_pin [get_pins [dict get $::setup_reference cfg_clk]]]
}
if {[info exists ::hold_reference]} {
  set outside_min [list -clock clk -reference_pin [get_pins [dict get $::hold_reference clk]]]
  set register_port_min [list -clock cfg_clk -reference_pin [get_pins [dict get $::hold_reference cfg_clk]]]
}

# The pricing engine's, the encoder's and the host's registers may be clocked up to outside_window (ps) before or
# after the reference. Their ports are timed at both ends of that window at once, with every maximum delay raised
# and every minimum delay lowered by it, because a maximum delay binds setup at one end and a minimum delay hold at
# the other.
set outside_window 10
set early [expr {-$outside_window}]

# budgets of the host and of the tester (a fifth of each period)
set host 5000
set tester [expr {0.2 * $period}]
set port_tester [expr {0.2 * $port_period}]

# The two clocks are asynchronous, and every path between their registers ends at a synchronizer or at data that a
# synchronized handshake qualifies two core cycles later. Such a path is bounded by one core cycle instead of being
# timed as a clock relation, so the data settles ahead of its qualifier, and it has no hold check.
set crossing 800
set core_registers [all_registers -clock clk]
set port_registers [all_registers -clock cfg_clk]
set_max_delay $crossing -ignore_clock_latency -from $core_registers -to $port_registers
set_max_delay $crossing -ignore_clock_latency -from $port_registers -to $core_registers
set_false_path -hold -from $core_registers -to $port_registers
set_false_path -hold -from $port_registers -to $core_registers

# In functional mode the resets are asynchronous. They end at the reset synchronizers' asynchronous pins and, in the
# timer's view, at the registers behind the synchronizers through the bypass that test_mode holds closed. Each such
# path is bounded by one core cycle at the registers it reaches, and has no hold or removal check, since the
# synchronizers release the reset two edges later.
if {$mode eq "func"} {
  set reset_ports [get_ports {rst_n cfg_rst_n}]
  set_max_delay $crossing -ignore_clock_latency -from $reset_ports -to [all_registers]
  set_false_path -hold -from $reset_ports
}

# in shift the tester drives the resets, which then also reach the registers through the synchronizers' bypass
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $tester [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
  set_input_delay {*}$register_port -max $host [get_ports cfg_rst_n]
  set_input_delay {*}$register_port -min 0 [get_ports cfg_rst_n]
}

# An asserted reset lowers pe0_ready, pe1_ready and cfg_ack at once through their reset gates, in both modes. That
# fall is asynchronous to the pricing engine's and the host's clocks, so these paths are not held to the port budgets.
set_false_path -setup -from [get_ports {rst_n cfg_rst_n}] -to [get_ports {pe0_ready pe1_ready cfg_ack}]

# pricing-engine lanes
set west [expr {($mode eq "shift" ? $tester : 320) + $outside_window}]
set_input_delay {*}$outside_max -max $west [get_ports {pe0_valid pe0_data* pe1_valid pe1_data*}]
set_input_delay {*}$outside_min -min $early [get_ports {pe0_valid pe0_data* pe1_valid pe1_data*}]
set_output_delay {*}$outside_max -max $west [get_ports {pe0_ready pe1_ready}]
set_output_delay {*}$outside_min -min $early [get_ports {pe0_ready pe1_ready}]

# order-entry encoder
set east [expr {($mode eq "shift" ? $tester : 520) + $outside_window}]
set_output_delay {*}$outside_max -max $east [get_ports {oe_valid oe_data*}]
set_output_delay {*}$outside_min -min $early [get_ports {oe_valid oe_data*}]
set_input_delay {*}$outside_max -max $east [get_ports oe_credit]
set_input_delay {*}$outside_min -min $early [get_ports oe_credit]

# register port
set north [expr {$host + $outside_window}]
set_input_delay {*}$register_port_max -max $north [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_port_min -min $early [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_port_max -max $north [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_port_min -min $early [get_ports {cfg_ack cfg_rdata*}]

# scan chains: the last one holds the register port's registers, so the enable is timed against both clocks
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $tester [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$outside -max $tester [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max $port_tester -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]

# In the layout flow scan_en is left free for hold repair alone. At the functional periods its paths against
# both clocks are not real: sign-off holds scan_en at 0 in functional mode and times them at the shift period in
# shift mode, so the flow leaves their setup out. The scan inputs stay timed, since sign-off times them into
# the partitions' views, which scan_en's case does not reach.
if {[info exists ::scan_en_free] && $mode eq "func"} {
  set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$register_port -max $port_tester [get_ports {scan_in[23]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_port -max $port_tester [get_ports {scan_out[23]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[23]}]
