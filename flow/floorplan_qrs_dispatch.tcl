# The dispatch is tall and narrow, about as tall as the span between the banks' offer pins, so that the
# offers of the north and the south banks come straight in from the west.
# The two register files stand in one column in the south-east corner, pins west, and the quote leaves
# east above them.
set files [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $files] != 2} {
  error "floorplan: expected 2 register files, found [llength $files]"
}
set file_width 8.36
set file_height 33.6
set column_height [expr {2 * $file_height}]
set blocked_area [expr {($file_width + $macro_halo) * ($column_height + $macro_halo)}]
set macro_area [expr {2 * $file_width * $file_height}]

set site_width 0.054
set row_height 0.27
set core_area [expr {$blocked_area + $cell_area * $cell_growth / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, macros %.0f um2, macros and halos %.0f um2" \
  $core_width $core_height $macro_area $blocked_area]
puts [format "floorplan: utilization %.3f outside macros and halos, with the expected growth" \
  [expr {$cell_area * $cell_growth / ($core_width * $core_height - $blocked_area)}]]

# The column stands in the south-east corner, so that the north edge is free over its whole width for the
# configuration bus pins, which crowded the top's router at half the width (run R5).
set column_x [expr {$core_width - $file_width}]
set column_y 0.0
foreach name $files row {1 0} {
  place_memory $name $column_x [expr {$column_y + $row * $file_height}] R0
}

# pins: each bank's offer and verdict bits together on the west edge, north banks above south banks;
# the quote east under the register files; clock, reset, configuration and scan north
proc bank_bits {bank} {
  set bits {}
  foreach {bus width} {off_valid 1 off_slice 2 off_index 9 off_level 5 off_session 3 off_underlying 9 off_quote 64 \
                       off_blocked 1 vrd_valid 1 vrd_kind 2} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits [get_ports "$bus\[[expr {$bank * $width + $bit}]\]"]
    }
  }
  return $bits
}
set quarter [expr {$core_height / 4}]
foreach bank {0 1 2 3} slot {3 2 1 0} {
  set low [expr {$slot * $quarter + 1}]
  set high [expr {($slot + 1) * $quarter - 1}]
  set_io_pin_constraint -pin_names [bank_bits $bank] -region left:$low-$high
}
# the empty-underlying bus goes to every bank, so it leaves the west edge between the north and the south banks
set empty_pins [get_ports vrd_empty*]
set_io_pin_constraint -pin_names $empty_pins -region left:[expr {2 * $quarter - 4}]-[expr {2 * $quarter + 4}]
set east_pins [get_ports {qt_* credit}]
set east_low [expr {$column_height + $macro_halo + 1}]
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-[expr {$core_height - 1}]
set north_pins [get_ports {rst_n init_done cb_* scan_*}]
set_io_pin_constraint -pin_names [concat [get_ports clk] $north_pins] -region top:1-[expr {$core_width - 1}]

# Port registers next to their pins. The north region comes first, and the west regions end below it, since
# a cell standing in two regions is out of place for one of them.
port_region control_ports $north_pins top 0 $core_width
set control_low [expr {[[lindex [[$block findRegion control_ports] getBoundaries] 0] yMin] / double($dbu)}]
foreach bank {0 1 2 3} slot {3 2 1 0} {
  set high [expr {min(($slot + 1) * $quarter, $control_low)}]
  port_region bank${bank}_ports [bank_bits $bank] left [expr {$slot * $quarter}] $high
}
port_region quote_ports $east_pins right [expr {$east_low - 1}] $control_low
