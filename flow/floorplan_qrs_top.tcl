# Banks two by two in the west and the middle, the north row as built and the south row mirrored, so that both
# face the middle channel with their clock, reset and configuration pins. The dispatch stands at the east edge,
# centered north-south, with the egress strip east of it. The ingress strip runs along the west edge and the
# register-port and reset strip along the north edge.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qrs_bank"} continue
  $inst getName
}]]
set dispatch [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qrs_dispatch"} continue
  $inst getName
}]
if {[llength $banks] != 4 || [llength $dispatch] != 1} {
  error "floorplan: expected 4 banks and 1 dispatch, found [llength $banks] and [llength $dispatch]"
}
set db_units [$block getDbUnitsPerMicron]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($db_units)}]
set bank_height [expr {[$bank_master getHeight] / double($db_units)}]
set dispatch_master [[$block findInst $dispatch] getMaster]
set dispatch_width [expr {[$dispatch_master getWidth] / double($db_units)}]
set dispatch_height [expr {[$dispatch_master getHeight] / double($db_units)}]

set site_width 0.054
set row_height 0.27
set snap_x {value {expr {ceil($value / 0.054) * 0.054}}}
set snap_y {value {expr {ceil($value / 0.27) * 0.27}}}

set west_column [apply $snap_x $ingress_width]
set east_column [apply $snap_x [expr {$west_column + $bank_width + $channel}]]
set dispatch_x [apply $snap_x [expr {$east_column + $bank_width + $channel}]]
# the egress strip is rounded down to the site, so that it never exceeds its width
set core_width [expr {floor(($dispatch_x + $dispatch_width + $egress_width) / $site_width) * $site_width}]
set north_row [apply $snap_y [expr {$bank_height + $channel}]]
set core_height [apply $snap_y [expr {$north_row + $bank_height + $north_height}]]
initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]

foreach name $banks x [list $west_column $west_column $east_column $east_column] \
        y [list $north_row 0 $north_row 0] orientation {R0 MX R0 MX} {
  place_memory $name $x $y $orientation
}
set dispatch_y [apply $snap_y [expr {($north_row + $bank_height - $dispatch_height) / 2}]]
place_memory $dispatch $dispatch_x $dispatch_y R0

# The dispatch's north pins are 84 nm of M5 at its edge, and the router reaches them down from M6 tracks. With the
# track 22 nm below the edge the access via stood 5 nm beyond the pins, and the router left a short on every one
# of them (trial T32; 40 nm in run R30). The dispatch therefore moves north by M5 pitches until the nearest M6 track
# lies 32 to 48 nm below its edge, so that the via keeps at least 5 nm inside them at either end.
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
for {set step 0} {$step < 4} {incr step} {
  set edge [[[$block findInst $dispatch] getBBox] yMax]
  set below [tcl::mathfunc::max {*}[lmap track $m6_tracks {expr {$track <= $edge ? $track : -1}}]]
  set gap [expr {$edge - $below}]
  if {$gap >= 0.032 * $db_units && $gap <= 0.048 * $db_units} break
  set dispatch_y [expr {$dispatch_y + 0.048}]
  [$block findInst $dispatch] setPlacementStatus PLACED
  place_memory $dispatch $dispatch_x $dispatch_y R0
}
puts [format "floorplan: the dispatch's north edge %.3f um above an M6 track" [expr {$gap / double($db_units)}]]

# pins: pricing engine west, order entry east, register port, clocks, resets and scan north
set west_pins [get_ports {pe0_* pe1_*}]
set east_pins [get_ports {oe_*}]
set north_pins [get_ports {cfg_* rst_n cfg_rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names [concat [get_ports {clk cfg_clk}] $north_pins] -region top:*

# port registers next to their pins
port_region ingress_ports $west_pins left 0 $core_height
port_region egress_ports $east_pins right 0 $core_height
port_region north_ports $north_pins top 0 $core_width

# The configuration bus fans out to the four banks' pins in the middle channel, so its registers sit at
# the channel's middle between them rather than by the register port.
set bus_nets {}
set bus_x {}
foreach name $banks {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[regexp {^cb_(req|we|slice|index|wdata)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend bus_nets [$iterm getNet]
      lappend bus_x [lindex [$iterm getAvgXY] 1]
    }
  }
}
set bus_registers [net_registers [lsort -unique $bus_nets]]
set bus_center [expr {([tcl::mathfunc::min {*}$bus_x] + [tcl::mathfunc::max {*}$bus_x]) / 2.0 / $db_units}]
set channel_low [expr {$bank_height + $macro_halo}]
set channel_high [expr {$north_row - $macro_halo}]
set bus_width [expr {max(4.0, [register_area $bus_registers] / 0.4 / ($channel_high - $channel_low))}]
register_region config_bus $bus_registers [list [expr {$bus_center - $bus_width / 2}] $channel_low \
  [expr {$bus_center + $bus_width / 2}] $channel_high]
