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

# Each slice has one logic strip between two memory columns three high, which stand on a band along the south
# edge. The quote column (theoretical 0 and 1, last-sent 0) and the leaf files and last-sent 1 of the other
# column face the strip. The attribute memories stand back to back with the leaf files and face a narrow
# attribute strip between two slices, so that only their 75 pins a memory cross a column. Odd slices are
# mirrored, and the quote columns of slices 1 and 2 stand back to back.
set wide_width 16.72
set narrow_width 8.36
set memory_height 42.0
set leaf_height 33.6
set site_width 0.054
set row_height 0.27
set track 0.048
set snap_x {value {expr {round($value / 0.054) * 0.054}}}

# slots of the columns from the top down, each gap a whole number of M4 tracks
lassign $stack_gaps lower_gap upper_gap
set core_height [expr {$band + $macro_halo + 3 * $memory_height + $lower_gap + $upper_gap}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set top_slot [expr {floor(($core_height - $memory_height) / $track) * $track}]
set middle_slot [expr {$top_slot - ceil(($memory_height + $upper_gap) / $track) * $track}]
set bottom_slot [expr {$middle_slot - ceil(($memory_height + $lower_gap) / $track) * $track}]
set slots [list $bottom_slot $middle_slot $top_slot]
set band_top [expr {$bottom_slot - $macro_halo}]

# Area closed to cells: eight columns with their halos and gaps, less the halos that the back-to-back quote
# columns and the core edges do not need and the rows above the leaf files, and the two attribute strips.
set attr_strip [apply $snap_x $attr_strip]
set column_height [expr {$core_height - $band_top}]
set pocket [expr {$narrow_width * ($memory_height - $leaf_height - $macro_halo)}]
set blocked_area [expr {(8 * ($wide_width + 2 * $macro_halo) - 4 * $macro_halo + 2 * $attr_strip) * $column_height \
  - 8 * $pocket}]
set macro_area [expr {16 * $wide_width * $memory_height + 8 * $narrow_width * $memory_height \
  + 8 * $narrow_width * $leaf_height}]

# the slice strips follow from the cell area at the target utilization
set core_area [expr {$blocked_area + $cell_area * $cell_growth / $utilization}]
set fixed_width [expr {8 * $wide_width + 12 * $macro_halo + 2 * $attr_strip}]
set strip [apply $snap_x [expr {($core_area / $core_height - $fixed_width) / 4}]]
if {$strip < 8.0} {
  error "floorplan: the strips come to $strip um, too narrow for the memories' pins"
}
set pair_width [expr {4 * $wide_width + 6 * $macro_halo + 2 * $strip + $attr_strip}]
set core_width [expr {ceil(2 * $pair_width / $site_width) * $site_width}]
initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, strips %.2f um, attribute strips %.2f um, band %.2f um" \
  $core_width $core_height $strip $attr_strip $band_top]
puts [format "floorplan: macros %.0f um2, blocked %.0f um2, utilization %.3f of the rows with the expected growth" \
  $macro_area $blocked_area [expr {$cell_area * $cell_growth / ($core_width * $core_height - $blocked_area)}]]

# columns from west to east: quote, strip, leaf, attribute strip, leaf, strip, quote, for each pair of slices
set columns {}
foreach pair {0 1} {
  set x [expr {$pair * $pair_width}]
  set quote_west $x
  set leaf_west [expr {$x + $wide_width + 2 * $macro_halo + $strip}]
  set leaf_east [expr {$leaf_west + $wide_width + 2 * $macro_halo + $attr_strip}]
  set quote_east [expr {$leaf_east + $wide_width + 2 * $macro_halo + $strip}]
  lappend columns [list [lindex $slices [expr {2 * $pair}]] $quote_west $leaf_west west] \
    [list [lindex $slices [expr {2 * $pair + 1}]] $quote_east $leaf_east east]
}

foreach entry $columns {
  lassign $entry slice quote_x leaf_x side
  set toward [expr {$side eq "west" ? "MY" : "R0"}]
  set away [expr {$side eq "west" ? "R0" : "MY"}]

  set keyed [lmap name [dict get $memories $slice,$wide_master] {list [lindex [split $name .] end-1] $name}]
  set quotes [lmap item [lsort -dictionary -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $item 1}]
  # sent 0, sent 1, theoretical 0, theoretical 1
  lassign $quotes sent0 sent1 theoretical0 theoretical1
  place_memory $theoretical0 $quote_x [lindex $slots 0] $toward
  place_memory $theoretical1 $quote_x [lindex $slots 1] $toward
  place_memory $sent0 $quote_x [lindex $slots 2] $toward
  place_memory $sent1 $leaf_x [lindex $slots 2] $away

  # leaf files face the slice strip, attribute memories the attribute strip
  set leaf_files [lsort -dictionary [dict get $memories $slice,$leaf_master]]
  set attributes [lsort -dictionary [dict get $memories $slice,$attr_master]]
  if {$side eq "west"} {
    set leaf_file_x $leaf_x
    set attribute_x [expr {$leaf_x + $narrow_width}]
  } else {
    set leaf_file_x [expr {$leaf_x + $narrow_width}]
    set attribute_x $leaf_x
  }
  foreach leaf_file $leaf_files attribute $attributes slot {0 1} {
    place_memory $leaf_file $leaf_file_x [lindex $slots $slot] $away
    place_memory $attribute $attribute_x [lindex $slots $slot] $toward
  }

  # the gaps between stacked memories stay free of cells, for the wires that cross the columns
  set dbu [$block getDbUnitsPerMicron]
  foreach x [list $quote_x $leaf_x] {
    foreach low [lrange $slots 0 1] high [lrange $slots 1 2] {
      set low [expr {ceil(($low + $memory_height + $macro_halo) / $row_height) * $row_height}]
      set high [expr {floor(($high - $macro_halo) / $row_height) * $row_height}]
      if {$high - $low < $row_height} continue
      odb::dbBlockage_create $block [expr {round(($x - $macro_halo) * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($x + $wide_width + $macro_halo) * $dbu)}] [expr {round($high * $dbu)}]
    }
  }
}

# The attribute strips carry only the wires to the attribute memories' pins. Cells that the placer put there
# reached the slice strips across the leaf columns, which have no room for them.
foreach pair {0 1} {
  set x0 [expr {$pair * $pair_width + 2 * $wide_width + 3 * $macro_halo + $strip}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($band_top * $dbu)}] \
    [expr {round(($x0 + $attr_strip) * $dbu)}] [expr {round($core_height * $dbu)}]
}

# Pins: updates, clock, reset, phase, scan and the configuration requests west, offers, verdicts and the
# configuration answers east, at the ends of the band, which is the only place where wires cross every column at
# full width.
set west_pins [get_ports {upd_* clk rst_n phase* init_done scan_* cb_req cb_we cb_slice* cb_index* cb_wdata*}]
set east_pins [get_ports {off_* vrd_* cb_ack cb_rdata*}]
set_io_pin_constraint -pin_names $west_pins -region left:0-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:0-$band_top
port_region west_ports $west_pins left 0 $band_top
port_region east_ports $east_pins right 0 $band_top

# M5 strap pairs: one over each half of every column and one over each strip, repeated for the two pairs of slices
set strap_pitch $pair_width
set pair_width_um [expr {2 * 0.12 + 0.072}]
set centres {}
foreach entry [lrange $columns 0 1] {
  lassign $entry slice quote_x leaf_x side
  foreach x [list $quote_x $leaf_x] {
    lappend centres [expr {$x + $wide_width / 4}] [expr {$x + 3 * $wide_width / 4}]
  }
}
lappend centres [expr {$wide_width + $macro_halo + $strip / 2}]
lappend centres [expr {$pair_width - $wide_width - $macro_halo - $strip / 2}]
lappend centres [expr {$pair_width / 2}]
set strap_offsets [lmap centre [lsort -real $centres] {
  expr {round(($centre - $pair_width_um / 2) / 0.024) * 0.024}
}]

# Slice regions: each cell joins the slice whose cells its nets reach most, and the cells that the slices reach
# equally stay free. A slice's region is its columns and its strip above the band. The band belongs to no slice,
# so that the bank's own logic (the offer and answer multiplexers and the bus registers), which meets all four
# slices alike, stands there. Left free in the strips' gaps, the offer multiplexer went high into one slice strip,
# and the other slice's offers crossed the leaf columns where they have no gap.
proc slice_labels {slices fanout} {
  set block [ord::get_db_block]
  set labels [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach slice $slices {
      if {[string first "$slice." [$inst getName]] == 0} {
        dict set labels [$inst getId] [lsearch -exact $slices $slice]
        break
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set count [llength [$net getITerms]]
    if {$count >= 2 && $count <= $fanout} {
      lappend nets $net
    }
  }
  while 1 {
    set votes [dict create]
    foreach net $nets {
      set known {}
      set unknown {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set id [$inst getId]
        if {[dict exists $labels $id]} {
          lappend known [dict get $labels $id]
        } elseif {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
          lappend unknown $id
        }
      }
      if {$known eq "" || $unknown eq ""} continue
      foreach id $unknown {
        foreach label $known {
          dict lappend votes $id $label
        }
      }
    }
    set added [dict create]
    dict for {id list} $votes {
      set counts [dict create]
      foreach label $list {
        dict incr counts $label
      }
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
      if {[llength $ranked] > 2 && [lindex $ranked 1] == [lindex $ranked 3]} continue
      dict set added $id [lindex $ranked 0]
    }
    if {[dict size $added] == 0} break
    set labels [dict merge $labels $added]
  }
  return $labels
}

set labels [slice_labels $slices $slice_label_fanout]
foreach entry $columns {
  lassign $entry slice quote_x leaf_x side
  set index [lsearch -exact $slices $slice]
  if {$side eq "west"} {
    set west $quote_x
    set east [expr {$leaf_x + $wide_width + $macro_halo}]
  } else {
    set west [expr {$leaf_x - $macro_halo}]
    set east [expr {$quote_x + $wide_width}]
  }
  set region [odb::dbRegion_create $block slice$index]
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($band_top * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($core_height * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region slice$index]
  set count 0
  dict for {id label} $labels {
    if {$label != $index} continue
    $group addInst [odb::dbInst_getInst $block $id]
    incr count
  }
  puts [format "floorplan: region slice%d holds %d cells, x %.2f to %.2f" $index $count $west $east]
}

