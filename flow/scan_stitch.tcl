set scan_block [ord::get_db_block]
set level [$scan_block getName]

# own chains of each level, in the order of their scan ports
set chains_by_clock [dict get {
  qrs_bank {clk 4}
  qrs_dispatch {clk 4}
  qrs_top {clk 3 cfg_clk 1}
} $level]

if {[info exists ::scan_report]} {
  set report_file $::scan_report
} else {
  set report_file $::env(BUILD_DIR)/scan_chains.rpt
}

# the cell pin that drives a net, or NULL
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_master_of {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  return [[[$iterm getInst] getMaster] getName]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# registers whose data input sees a register of another clock within a few gates (synchronizer first stages)
proc scan_foreign_input {inst clock_of} {
  set own [dict get $clock_of [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[dict exists $clock_of $name]} {
          if {[dict get $clock_of $name] ne $own} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# flops by their Manhattan distance from a port's pin, nearest first
proc scan_nearest {block port flops} {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set by_distance {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $by_distance] {lindex $item 1}]
}

# position along a Hilbert curve of side 2^order
proc scan_hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# clock of every register
set clock_of {}
set clock_by_net {}
set flops {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $clock_by_net $key]} {
    dict set clock_by_net $key [scan_clock_source $clock_net]
  }
  dict set clock_of [$inst getName] [dict get $clock_by_net $key]
  if {[string match SDFH* $master]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] is stitched already"
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "scan stitch: [$inst getName] is not placed yet"
    }
    lappend flops $inst
  }
}

# free scan ports: inputs that nothing reads, outputs that a tie cell drives, maybe through a port buffer
set free_in {}
set free_out {}
foreach bterm [$scan_block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> way bit]} continue
  set net [$bterm getNet]
  if {$way eq "in"} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_in $bit
    }
    continue
  }
  set driver [scan_driver $net]
  if {[regexp {^BUF} [scan_master_of $driver]]} {
    set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [string match TIE* [scan_master_of $driver]]} {
    lappend free_out $bit
  }
}
set free_in [lsort -integer $free_in]
set free_out [lsort -integer $free_out]
set wanted [tcl::mathop::+ {*}[dict values $chains_by_clock]]
if {[llength $free_in] != $wanted || $free_in ne $free_out} {
  error "scan stitch: $level has free scan inputs {$free_in} and outputs {$free_out}, not $wanted pairs"
}

# order each clock's flops along a Hilbert curve over their bounding box, and cut equal chains from it
set chains {}
set port_index 0
dict for {clock count} $chains_by_clock {
  set members {}
  foreach inst $flops {
    if {[dict get $clock_of [$inst getName]] eq $clock} {
      lappend members $inst
    }
  }
  if {[llength $members] < 2 * $count} {
    error "scan stitch: $clock has [llength $members] scan flops for $count chains"
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set order 10
  set cells [expr {(1 << $order) - 1}]
  set keyed {}
  foreach inst $members x $xs y $ys {
    set gx [expr {int(double($x - $x0) / $span * $cells)}]
    set gy [expr {int(double($y - $y0) / $span * $cells)}]
    lappend keyed [list [scan_hilbert_index $order $gx $gy] $x $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # Each chain ends on the flop of its clock nearest its scan output, so that the output path is as short
  # as a port register's. No chain may end on a synchronizer's first stage, which would then drive the
  # scan output.
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $free_in [expr {$port_index + $chain}]]
    set end ""
    foreach inst [scan_nearest $scan_block "scan_out\[$bit\]" $ordered] {
      if {![scan_foreign_input $inst $clock_of]} {
        set end $inst
        break
      }
    }
    if {$end eq ""} {
      error "scan stitch: every flop of a $clock chain reads another clock"
    }
    lappend ends $end
    set ordered [lsearch -all -inline -not -exact $ordered $end]
  }

  # Each chain also begins on the flop nearest its scan input, unless the level's settings say otherwise
  # (scan_start_at_input 0). In functional mode the scan input is still timed into a partition's view, whose
  # setup then holds the whole way from the pin to the first flop (run R13: 366 ps at SS inside the bank, to a
  # flop in another slice, and -26.6 ps at the top).
  set starts {}
  set start_at_input [expr {[info exists ::scan_start_at_input] ? $::scan_start_at_input : 1}]
  for {set chain 0} {$start_at_input && $chain < $count} {incr chain} {
    set bit [lindex $free_in [expr {$port_index + $chain}]]
    set first [lindex [scan_nearest $scan_block "scan_in\[$bit\]" $ordered] 0]
    lappend starts $first
    set ordered [lsearch -all -inline -not -exact $ordered $first]
  }

  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set members [concat [lrange $starts $chain $chain] [lrange $ordered $start [expr {$end - 1}]] \
      [list [lindex $ends $chain]]]
    set start $end
    lappend chains [list [lindex $free_in $port_index] $clock $members]
    incr port_index
  }
}

# connections: scan input to the first SI, each QN to the next SI, the last QN to the scan output
foreach chain $chains {
  lassign $chain bit clock members
  set port [$scan_block findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block [$port getName]]
    if {$net eq "NULL"} {
      error "scan stitch: no net can be made for [$port getName]"
    }
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # the port keeps its output buffer, whose input moves from the tie cell to the chain, and a tie cell left idle goes
  set port [$scan_block findBTerm "scan_out\[$bit\]"]
  set driver [scan_driver [$port getNet]]
  if {[regexp {^BUF} [scan_master_of $driver]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input connect $net
  } else {
    set old [$port getNet]
    $port disconnect
    $port connect $net
  }
  set tie [scan_driver $old]
  if {[string match TIE* [scan_master_of $tie]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
}

# every scan flop shifts on the scan enable
set enable_net [[$scan_block findBTerm scan_en] getNet]
foreach inst $flops {
  if {[[$inst findITerm SE] getNet] ne $enable_net} {
    error "scan stitch: SE of [$inst getName] is not on scan_en"
  }
}

# chain report, with the Manhattan length between consecutive flops
set micron [$scan_block getDbUnitsPerMicron]
set file [open $report_file w]
puts $file [format "%-6s %-8s %7s %9s %8s %-14s %-14s" chain clock length inverted wire_um scan_in scan_out]
foreach chain $chains {
  lassign $chain bit clock members
  set wire 0
  set previous ""
  foreach inst $members {
    set here [$inst getLocation]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  set length [llength $members]
  set inverted [expr {$length % 2 ? "yes" : "no"}]
  puts $file [format "%-6s %-8s %7d %9s %8.0f %-14s %-14s" $bit $clock $length $inverted [expr {double($wire) / $micron}] "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
foreach chain $chains {
  lassign $chain bit clock members
  puts $file "\nchain $bit"
  set position 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    puts $file [format "%6d %s %.2f %.2f" [incr position] [string map {\\ ""} [$inst getName]] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
}
close $file
puts "scan stitch: [llength $chains] chains of [llength $flops] flops, scan_en drives [llength [$enable_net getITerms]] pins and needs a buffer tree; order in $report_file"
