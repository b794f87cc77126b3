# memories of each slice, found by master and by the slice instance in their names
set wide_master fakeram_256x64
set attr_master fakeram7_256x32
set leaf_master fakeregfile_128x64
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $wide_master $attr_master $leaf_master]} continue
  if {![regexp {^(.*?slice[^.]*)\.} [$inst getName] -> slice]} {
    error "floorplan: memory [$inst getName] belongs to no slice"
  }
  if {$slice ni $slices} {
    lappend slices $slice
  }
  dict lappend memories $slice,$master [$inst getName]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "floorplan: expected 4 slices with memories, found [llength $slices]"
}

# Each slice is one vertical strip of logic. Its quote memories stand west of it (mirrored, pins east),
# its attribute and leaf memories east of it (pins west), two high in each half. Neighbouring slices
# meet back to back, and a channel across the middle carries the update, offer and configuration buses.
set wide_width 16.72
set narrow_width 8.36
set memory_height 42.0
set leaf_height 33.6

# Memories block M2 to M4, so wires between the strips cross the columns only in the middle channel and
# in gaps left between the memories of a column. Each gap is a whole number of M4 tracks.
set track 0.048
set stack_pitch [expr {ceil(($memory_height + $stack_gap) / $track) * $track}]
set leaf_pitch [expr {ceil(($leaf_height + $stack_gap) / $track) * $track}]
set half_height [expr {$stack_pitch + $memory_height}]

set macro_area 0.0
set blocked_area 0.0
foreach {width height} [list $wide_width $half_height $narrow_width $half_height \
                              $wide_width $half_height $narrow_width [expr {$leaf_pitch + $leaf_height}]] {
  set blocked_area [expr {$blocked_area + 4 * ($width + $macro_halo) * ($height + $macro_halo)}]
}
foreach {count width height} [list 16 $wide_width $memory_height 8 $narrow_width $memory_height \
                                   8 $narrow_width $leaf_height] {
  set macro_area [expr {$macro_area + $count * $width * $height}]
}

# the strip width follows from the cell area at the target utilization
set site_width 0.054
set row_height 0.27
set core_height [expr {2 * $half_height + 2 * $macro_halo + $channel}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_area [expr {$blocked_area + $cell_area * $cell_growth / $utilization}]
set core_width [expr {$core_area / $core_height}]
set slice_pitch [expr {ceil($core_width / 4 / $site_width) * $site_width}]
set strip [expr {$slice_pitch - $wide_width - $narrow_width - 2 * $macro_halo}]
if {$strip < 8.0} {
  error "floorplan: the strips come to $strip um, too narrow for the memories' pins"
}
set core_width [expr {4 * $slice_pitch}]
initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, strip %.2f um, macros %.0f um2, macros and halos %.0f um2" \
  $core_width $core_height $strip $macro_area $blocked_area]
puts [format "floorplan: utilization %.3f outside macros and halos, with the expected growth" \
  [expr {$cell_area * $cell_growth / ($core_width * $core_height - $blocked_area)}]]

# columns: quote memories paired by their wrapper's name (last-sent south, theoretical north)
# The M4 tracks are 0.048 um apart, so the north columns stand on a multiple of that, and the placer
# has no reason to shift one memory of a column into its neighbour.
set north_base [expr {floor(($core_height - $half_height) / $track) * $track}]
foreach slice $slices {
  set index [lsearch -exact $slices $slice]
  set west [expr {$index * $slice_pitch}]
  set east [expr {$west + $slice_pitch - $narrow_width}]

  set keyed [lmap name [dict get $memories $slice,$wide_master] {list [lindex [split $name .] end-1] $name}]
  set quotes [lmap item [lsort -dictionary -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $item 1}]
  foreach name $quotes row {0 1 2 3} {
    set y [expr {$row < 2 ? $row * $stack_pitch : $north_base + ($row - 2) * $stack_pitch}]
    place_memory $name $west $y MY
  }
  foreach name [lsort -dictionary [dict get $memories $slice,$leaf_master]] row {0 1} {
    place_memory $name $east [expr {$row * $leaf_pitch}] R0
  }
  foreach name [lsort -dictionary [dict get $memories $slice,$attr_master]] row {0 1} {
    place_memory $name $east [expr {$north_base + $row * $stack_pitch}] R0
  }

  # the gaps stay free of cells, for the wires that cross the columns
  foreach {x width low high} [list \
      $west $wide_width $memory_height $stack_pitch \
      $west $wide_width [expr {$north_base + $memory_height}] [expr {$north_base + $stack_pitch}] \
      $east $narrow_width $leaf_height $leaf_pitch \
      $east $narrow_width [expr {$north_base + $memory_height}] [expr {$north_base + $stack_pitch}]] {
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round(($x - $macro_halo) * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round(($x + $width + $macro_halo) * $dbu)}] [expr {round($high * $dbu)}]
  }
}

# Pins: updates, clock, reset, phase, scan and the configuration requests west, offers, verdicts and the
# configuration answers east, all in the channel. Every one of these buses reaches all four slices, and the
# channel is the only place where wires cross the memory columns at full width. The clock, reset and scan
# trees crowded one strip when they entered at its south edge, and so did the configuration bus, which had
# to reach the west slices through the 3 um gaps (runs R2 and R3).
set channel_low [expr {$half_height + $macro_halo}]
set channel_high [expr {$core_height - $half_height - $macro_halo}]
set west_pins [get_ports {upd_* clk rst_n phase* init_done scan_* cb_req cb_we cb_slice* cb_index* cb_wdata*}]
set east_pins [get_ports {off_* vrd_* cb_ack cb_rdata*}]
set_io_pin_constraint -pin_names $west_pins -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names $east_pins -region right:$channel_low-$channel_high

# port registers next to their pins, so that the 176 ps left inside the partition holds
port_region west_ports $west_pins left $channel_low $channel_high
port_region east_ports $east_pins right $channel_low $channel_high
