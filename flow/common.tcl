set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries by corner: setup at ss, hold at ff; a timing view is written with its corner alone
set corners {ss ff}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners $::env(VIEW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env(LIB_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
  foreach file [concat $::env(MACRO_LIB_FILES) $::env(BLOCK_LIBS_[string toupper $corner])] {
    read_liberty -corner $corner $file
  }
}

# routing stack: partitions stay on M1-M5 so that the top can pass over them
if {$level eq "qrs_top"} {
  set top_signal_layer M7
} else {
  set top_signal_layer M5
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

set dont_use_cells $::env(DONT_USE_CELLS)
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# macros with a typical view only
set typical_only_macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# constraints and wire models, after each read of the design
proc load_constraints {} {
  global platform typical_only_macros
  if {![info exists ::block_views]} {
    set ::scan_en_free 1
  }
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # the memories have a typical view only, so they carry twice the cell derate
  foreach master $typical_only_macros {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }
  bar_cells
}

# Scan flops come in after synthesis, one for one with the plain flops' drive. Repair may size them
# up, which it cannot while the synthesis bar on SDF* stands.
proc bar_cells {} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
}

# Hold repair takes its cells from each set of hold_cell_sets in turn, so that a later set serves only the ends
# that the cells of an earlier one cannot mend without breaking setup. Ends with less setup slack at ss than
# hold_setup_reserve (ps) are left to the last set, and the cells on their hold paths become SLVT before it.
# With hold_missed_only, ends that already meet the margin get no padding. The default is SLVT buffers, whose
# delay differs least between ss and ff, so that the hold delay needed at ff costs the least setup at ss.
set hold_cell_sets {{*/BUF*_SL}}
set hold_setup_reserve 0
set hold_missed_only 0
# SLVT twins have the least delay at ss for a given delay at ff, so the hold delay that a setup-critical end needs
# at ff costs it the least setup at ss.
proc swap_to_slvt {ends} {
  set swapped 0
  foreach end $ends {
    foreach path [find_timing_paths -to $end -path_delay min -corner ff] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [get_property $pin instance]
        set master [get_property [get_property $inst liberty_cell] name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master - stem] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
        set twin [get_lib_cells -quiet */${stem}SL]
        if {[llength $twin] == 0 || [get_property [lindex $twin 0] dont_use]} continue
        replace_cell $inst [lindex $twin 0]
        incr swapped
      }
    }
  }
  puts "repair: $swapped cells on the hold paths of setup-critical ends swapped to SLVT"
}

proc repair_hold {margin} {
  set options [list -hold_margin $margin]
  if {$::hold_missed_only} {
    lappend options -hold_missed_only
  }
  set reserved {}
  if {$::hold_setup_reserve > 0} {
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max $::hold_setup_reserve \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend reserved [get_property $path endpoint]
    }
    puts "repair: [llength $reserved] ends within $::hold_setup_reserve ps of setup wait for the last hold cells"
  }
  set buffers [get_lib_cells {*/BUF* */HB*}]
  set last [expr {[llength $::hold_cell_sets] - 1}]
  set index 0
  foreach pattern $::hold_cell_sets {
    set held [expr {$index < $last && [llength $reserved] > 0}]
    if {$held} {
      set_false_path -hold -to $reserved
    }
    if {$index == $last && [llength $reserved] > 0} {
      swap_to_slvt $reserved
    }
    set_dont_use $buffers
    unset_dont_use [get_lib_cells $pattern]
    repair_timing -hold {*}$options
    unset_dont_use $buffers
    bar_cells
    if {$held} {
      unset_path_exceptions -hold -to $reserved
    }
    incr index
  }
}

# hooks written alongside the flow, run only where present
proc source_hook {name} {
  global flow
  set file $flow/$name.tcl
  if {[file exists $file]} {
    puts "hook: $file"
    source $file
    return 1
  }
  puts "hook: $file absent, skipped"
  return 0
}

# a macro with its lower left corner at x y (um), whatever its orientation
# The placer moves it by less than a track so that its pins sit on their layer's tracks, which the router
# needs to reach them.
proc place_memory {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f (asked %.3f %.3f)" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $x $y]
  $inst setPlacementStatus FIRM
}

source $flow/$level.tcl

# registers that sit right behind ports, through at most one buffer or inverter
proc port_registers {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [net_registers $nets]
}

# registers on these nets, through at most one buffer or inverter
proc net_registers {start_nets} {
  set found {}
  foreach net $start_nets {
    set nets [list $net]
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(DFF|SDF)} $master]} {
            if {![$iterm isClocked]} {
              lappend found $inst
            }
          } elseif {[regexp {^(BUF|INV)} $master]} {
            foreach other [$inst getITerms] {
              if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

# Keeps the registers of these ports in a band along one edge (left, right, bottom, top) between two
# coordinates (um). The band is deep enough for the registers at 40% density, since the placer closes it
# to all other cells.
proc port_region {name ports side from to} {
  set registers [port_registers $ports]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set depth [expr {max(2.0, [register_area $registers] / 0.4 / ($to - $from))}]
  switch $side {
    left   { set box [list $x0 $from [expr {$x0 + $depth}] $to] }
    right  { set box [list [expr {$x1 - $depth}] $from $x1 $to] }
    bottom { set box [list $from $y0 $to [expr {$y0 + $depth}]] }
    top    { set box [list $from [expr {$y1 - $depth}] $to $y1] }
  }
  register_region $name $registers $box
}

# area of registers once they are scan flops (um2)
proc register_area {registers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set scan_master [[ord::get_db] findMaster [regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1}]]
    if {$scan_master ne "NULL"} {
      set master $scan_master
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# keeps registers inside a box (um); the placer closes the box to all other cells
proc register_region {name registers box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [register_area $registers]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
  odb::dbBox_create $region $bx1 $by1 $bx2 $by2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "floorplan: %s holds %d registers (%.0f um2) in %s" $name [llength $registers] $area \
    [lmap value $box {format %.2f $value}]]
}

# Setup repair may take out a port's input buffer. An input that meets logic directly gets one again, since
# every partition port presents one small load to the top.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name restored_input \
      -net_name restored_input_net
    incr restored
  }
  puts "repair: $restored input ports buffered again"
}

# Cells that repair put inside a port register region join its group, because the region is closed to all
# other cells and the placement check fails them there.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "repair: $joined cells joined the port register regions they stand in"
}

# Removes the regions whose names match a pattern, with their groups, and leaves their cells where they stand.
proc drop_regions {pattern} {
  set block [ord::get_db_block]
  set dropped 0
  foreach region [$block getRegions] {
    if {![string match $pattern [$region getName]]} continue
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr dropped
  }
  puts "place: $dropped regions matching $pattern dropped"
}
