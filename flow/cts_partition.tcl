# register clock pins, without macros and clock gates
proc register_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[$block findITerm [get_full_name $pin]] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# mean late arrival at the register clock pins (ps)
proc mean_register_latency {} {
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9 && $arrival < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The tree builder would give the memories a tree of their own, balanced apart from the registers, so their
# clock pins leave the clock net until the register tree stands.
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set memory_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_clock_pins $iterm
    }
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
puts [format "cts: %d memory clock pins taken off the clock" [llength $memory_clock_pins]]

# tree of one threshold flavour
# A level may choose which levels of the tree get the wider wires of a non-default rule (cts_apply_ndr).
set cts_options {}
if {[info exists cts_apply_ndr]} {
  lappend cts_options -apply_ndr $cts_apply_ndr
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
  -distance_between_buffers $cts_buffer_distance {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers at the root raise the mean insertion delay at ss to one figure that every partition shares, so that
# the top can balance its own registers and the partitions' clock pins against it.
set insertion_target 320.0
set pad_buffer BUFx4_ASAP7_75t_L
set latency [mean_register_latency]
puts [format "cts: mean register latency %.1f ps from the tree" $latency]
set root_buffers 0
set step 20.0
while {$insertion_target - $latency > $step / 2.0 && $root_buffers < 20} {
  foreach net $clock_nets {
    insert_buffer -buffer_cell $pad_buffer -net [$net getName] \
      -buffer_name clock_root_buffer -net_name clock_root_net
  }
  incr root_buffers
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_register_latency]
  set step [expr {max(1.0, $latency - $previous)}]
}
puts [format "cts: %d root buffers, mean register latency %.1f ps, target %.1f ps" $root_buffers $latency \
  $insertion_target]

# the cell pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers of the tree that drive ungated register clock pins
proc ungated_leaf_buffers {} {
  set leaves {}
  foreach pin [register_clock_pins] {
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set leaves [$inst getName] $inst
  }
  set ungated {}
  dict for {name inst} $leaves {
    set gated 0
    set upstream $inst
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [net_driver [[$upstream findITerm A] getNet]]
      if {$driver eq "NULL"} break
      set upstream [$driver getInst]
      if {![string match BUF* [[$upstream getMaster] getName]]} {
        set gated 1
        break
      }
    }
    if {!$gated} {
      lappend ungated $inst
    }
  }
  return $ungated
}

# Each memory gets a buffer of its own, because its clock pins load 25 fF each and would slow the register
# tree. The buffer stands beside the leaf buffer nearest to the memory and hangs on the same net, so that the
# branch sees one more buffer input and no long stub, and the memory is clocked about with the registers.
# Buffers placed at the memory, or beside a trunk buffer, slowed their branch or the memory by up to 200 ps.
set leaves [ungated_leaf_buffers]

# Whether a wire from x y along the row to lx and then up or down to ly crosses a macro, which leaves
# horizontal wires no room.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc crosses_macro {x y lx ly} {
  global macro_boxes
  set left [expr {min($x, $lx)}]
  set right [expr {max($x, $lx)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 && $y < $y1 && $left < $x1 - 100 && $right > $x0 + 100} {
      return 1
    }
  }
  return 0
}
# centres of the M5 strap pairs
# A memory clock buffer draws more current than any other cell, and 3 to 4 um of rail between it and its strap
# pair took the bank's drop to 1.4% (run R29), so it stands under the pair nearest to its leaf buffer.
set supply_x {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        dict lappend supply_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set pair_centres {}
foreach power [lsort -unique -integer [dict get $supply_x VDD]] {
  set ground [lindex [dict get $supply_x VSS] 0]
  foreach x [dict get $supply_x VSS] {
    if {abs($x - $power) < abs($ground - $power)} {
      set ground $x
    }
  }
  lappend pair_centres [expr {($power + $ground) / 2}]
}
set strap_reach [expr {round(6.0 * $dbu)}]
proc strap_location {lx ly width} {
  global pair_centres strap_reach macro_boxes
  set best $lx
  set distance $strap_reach
  foreach centre $pair_centres {
    set x [expr {$centre - $width / 2}]
    if {abs($x - $lx) >= $distance || [crosses_macro $lx $ly $x $ly]} continue
    set best $x
    set distance [expr {abs($x - $lx)}]
  }
  return $best
}

set memory_pins {}
foreach iterm $memory_clock_pins {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $memory_pins {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set nearest NULL
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    if {[crosses_macro $x $y $lx $ly]} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq "NULL"} {
    error "cts: no leaf buffer of the register tree near $name"
  }
  set target [$nearest findITerm Y]
  for {set level 0} {$level < $memory_clock_levels_up} {incr level} {
    set upstream [net_driver [[[$target getInst] findITerm A] getNet]]
    if {$upstream eq "NULL" || ![string match BUF* [[[$upstream getInst] getMaster] getName]]} break
    set target $upstream
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect [$target getNet]
    lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
  }
  lassign [$nearest getLocation] lx ly
  if {[info exists memory_clock_at_straps] && $memory_clock_at_straps} {
    set lx [strap_location $lx $ly [[[ord::get_db] findMaster $memory_clock_buffer] getWidth]]
  }
  set location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins -location $location \
    -buffer_name memory_clock_buffer -net_name memory_clock_net
  puts [format "cts: %s clocked from %s, %d levels above %s" $name [[$target getNet] getName] $level \
    [$nearest getName]]
}
# The memories are clocked a little before the registers: their read paths are the longest, and the 50 ps hold
# of their inputs then needs fewer delay buffers at their pins. A memory whose clock comes later than the lead
# allows moves its buffer one level up the tree, as long as a tree buffer stands above.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set latency [mean_register_latency]
  set moved 0
  dict for {name iterms} $memory_pins {
    set pin [get_pins $name/[[[lindex $iterms 0] getMTerm] getName]]
    if {[get_property $pin arrival_max_rise] <= $latency - $memory_clock_lead} continue
    set buffer_input [[[net_driver [[lindex $iterms 0] getNet]] getInst] findITerm A]
    set upstream [net_driver [$buffer_input getNet]]
    if {$upstream eq "NULL" || ![string match BUF* [[[$upstream getInst] getMaster] getName]]} continue
    set above [[[$upstream getInst] findITerm A] getNet]
    $buffer_input disconnect
    $buffer_input connect $above
    incr moved
  }
  puts [format "cts: round %d, %d memory clock buffers moved one level up" $round $moved]
  if {$moved == 0} break
}

estimate_parasitics -placement
set latency [mean_register_latency]
foreach iterm $memory_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s at %.1f ps, registers at %.1f ps on average" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] $latency]
}
