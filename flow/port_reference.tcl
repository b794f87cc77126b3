source $::env(FLOW_DIR)/common.tcl
read_db $build/route.odb
set corner [lindex $corners 0]
read_spef -corner $corner $build/route_extracted.spef

# The port delays count from the top register nearest the mean arrival of the top's registers, which sign-off
# finds at each corner alone. With both corners loaded, the flow found one up to 7 ps later than sign-off's at FF,
# and the routed repair then passed port paths that sign-off read 5 ps short of hold (run R26). This session finds
# the register at one corner, SS for the maximum port delays and FF for the minimum ones, for the repair stage.
set references {}
set clocks {}
foreach clock {clk cfg_clk} {
  if {[llength [get_ports -quiet $clock]] > 0} {
    create_clock -name $clock -period 1000 [get_ports $clock]
    lappend clocks $clock
  }
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) < 1e6 && abs($late) < 1e6} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "port reference: no register is clocked by $clock"
  }
  set middle [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest {}
  dict for {name arrival} $arrivals {
    if {$nearest eq {} || abs($arrival - $middle) < abs([dict get $arrivals $nearest] - $middle)} {
      set nearest $name
    }
  }
  dict set references $clock $nearest
  puts [format "port reference: %s at %s, %.1f ps against a mean of %.1f ps at %s" $clock $nearest \
    [dict get $arrivals $nearest] $middle $corner]
}
set name [dict get {ss setup_reference ff hold_reference} $corner]
set file [open $build/${name}.tcl w]
puts $file [list set ::$name $references]
close $file
