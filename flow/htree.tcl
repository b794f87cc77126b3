source $flow/tap_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One strong cell of one threshold flavour for every stage, so that the branches keep their balance at every
# corner. BUFx16f drives a 100 um segment of M6 or M7 and the next stage with sharp edges at ss. The SLVT flavour
# reached every tap about 43 ps earlier at ss and 15 ps at ff than the LVT one on run R31's layout, where the
# flat insertion delay missed its limit by 28 ps, and it moves every tap alike.
set htree_buffer BUFx16f_ASAP7_75t_SL
set htree_segment 100.0
set htree_layers M6-M7
set htree_pad_buffer BUFx4_ASAP7_75t_L
set htree_region_pad_buffer BUFx12f_ASAP7_75t_L
set htree_pad_tolerance 10.0
set region_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set region_max_skew 40

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# partitions and their clock pins
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "htree: no clk port"
}
set clock_net [$clock_port getNet]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set block_boxes [lmap inst $blocks {box_um [$inst getBBox]}]
if {[llength $blocks] == 0} {
  error "htree: no partitions placed"
}

# a vertical wire at x from y0 to y1 that crosses no partition
proc vertical_free {x y0 y1} {
  global block_boxes
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $high > $by0 && $low < $by1} {
      return 0
    }
  }
  return 1
}

# candidate vertical channels: the middle of every gap between partition edges
set die [box_um [$block getDieArea]]
set edges [lsort -real -unique [concat [lindex $die 0] [lindex $die 2] \
  {*}[lmap box $block_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {$right - $left > 1.0} {
    lappend channels [expr {($left + $right) / 2.0}]
  }
}

# length of a leg that passes over partitions
proc blocked_length {a b} {
  global block_boxes
  lassign $a x0 y0
  lassign $b x1 y1
  set blocked 0.0
  foreach box $block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
      set blocked [expr {$blocked + max(0.0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
    } elseif {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
      set blocked [expr {$blocked + max(0.0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $blocked
}

# Routes from one point to another in at most three legs. Wires may pass over partitions on M6 and M7 but
# buffers may not stand there, so a leg over a partition costs three times its length.
proc channel_route {from to} {
  global channels
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach x $channels {
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  set best {}
  set best_cost Inf
  foreach points $candidates {
    set cost [path_length $points]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set cost [expr {$cost + 2.0 * [blocked_length $a $b]}]
    }
    if {$cost < $best_cost - 1e-6} {
      set best $points
      set best_cost $cost
    }
  }
  return $best
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

proc point_at {points arc} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$arc <= $step || $step == 0.0 && $arc <= 0.0} {
      set share [expr {$step > 0.0 ? $arc / $step : 0.0}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set arc [expr {$arc - $step}]
  }
  return [lindex $points end]
}

# taps at the partitions, just outside the edge that holds the clock pin
set taps {}
foreach inst $blocks {
  set pin [$inst findITerm clk]
  lassign [box_um [$pin getBBox]] px0 py0 px1 py1
  lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
  set x [expr {($px0 + $px1) / 2.0}]
  set y [expr {($py0 + $py1) / 2.0}]
  set gaps [list [expr {$x - $bx0}] [expr {$bx1 - $x}] [expr {$y - $by0}] [expr {$by1 - $y}]]
  set side [lindex {west east south north} [lsearch -real $gaps [tcl::mathfunc::min {*}$gaps]]]
  set point [dict get [dict create west [list [expr {$bx0 - 1.0}] $y] east [list [expr {$bx1 + 1.0}] $y] \
    south [list $x [expr {$by0 - 1.0}]] north [list $x [expr {$by1 + 1.0}]]] $side]
  dict set taps [$inst getName] [dict create point $point sinks [list $pin] kind partition]
}

# Top clock sinks by region. The plan's three top regions are made of the floorplan's placement regions, the
# register port taking the configuration bus registers in the middle channel too. A tap stands at the sink of
# its regions nearest their centre, and every other top sink joins the nearest tap.
set tap_regions {ingress {ingress_ports} register_port {north_ports config_bus} egress {egress_ports}}
set region_tap {}
set regions {}
dict for {name members} $tap_regions {
  dict set regions $name {}
  foreach member $members {
    set region [$block findRegion $member]
    if {$region eq "NULL"} {
      error "htree: the floorplan has no region $member for the $name tap"
    }
    dict set region_tap $member $name
    dict lappend regions $name {*}[lmap box [$region getBoundaries] {box_um $box}]
  }
}
foreach region [$block getRegions] {
  if {![dict exists $region_tap [$region getName]]} {
    puts "htree: region [$region getName] has no tap of its own, so its sinks join the nearest tap"
  }
}

# a point over a partition moves just past its nearest edge
proc free_point {point} {
  global block_boxes
  lassign $point x y
  foreach box $block_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$bx0 - 1.0}] $y] [list [expr {$bx1 + 1.0}] $y] \
        [list $x [expr {$by0 - 1.0}]] [list $x [expr {$by1 + 1.0}]]]
      set gaps [list [expr {$x - $bx0}] [expr {$bx1 - $x}] [expr {$y - $by0}] [expr {$by1 - $y}]]
      return [lindex $moves [lsearch -real $gaps [tcl::mathfunc::min {*}$gaps]]]
    }
  }
  return $point
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [to_um $x] [to_um $y]]
}
set region_sinks [dict map {name boxes} $regions {list}]
set other_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set group [$inst getGroup]
  if {$group ne "NULL" && [dict exists $region_tap [$group getName]]} {
    dict lappend region_sinks [dict get $region_tap [$group getName]] $iterm
  } else {
    lappend other_sinks $iterm
  }
}
dict for {name boxes} $regions {
  set points [lmap iterm [dict get $region_sinks $name] {sink_point $iterm}]
  if {[llength $points] == 0} {
    set points [lmap box $boxes {
      lassign $box bx0 by0 bx1 by1
      list [expr {($bx0 + $bx1) / 2.0}] [expr {($by0 + $by1) / 2.0}]
    }]
  }
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set nearest [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <
        abs([lindex $nearest 0] - $x) + abs([lindex $nearest 1] - $y)} {
      set nearest $point
    }
  }
  dict set taps $name [dict create point [free_point $nearest] kind region]
}
foreach iterm $other_sinks {
  lassign [sink_point $iterm] x y
  set nearest {}
  set nearest_distance Inf
  dict for {name boxes} $regions {
    lassign [dict get $taps $name point] tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  dict lappend region_sinks $nearest $iterm
}
dict for {name sinks} $region_sinks {
  if {[llength $sinks] == 0} {
    puts "htree: the $name tap has no sinks and is left out"
    dict unset taps $name
  } else {
    dict set taps $name sinks $sinks
  }
}

# The root stands where the longest branch is shortest, among the crossings of the vertical channels with the
# middle line of the bank taps. Every branch is made as long as the longest, so this length sets the insertion
# delay of every register (the centre of the bank taps left branches of 352.6 um in run R23, and this root
# 277.4 um and taps about 90 ps earlier at ss in run E45).
set bank_points {}
foreach inst $blocks {
  if {[[$inst getMaster] getName] eq "qrs_bank"} {
    lappend bank_points [dict get $taps [$inst getName] point]
  }
}
if {[llength $bank_points] == 0} {
  set bank_points [lmap {name tap} $taps {dict get $tap point}]
}
set xs [lmap point $bank_points {lindex $point 0}]
set ys [lmap point $bank_points {lindex $point 1}]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set root [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] $middle_y]
set root_longest Inf
foreach x [concat [lindex $root 0] $channels] {
  set candidate [list $x $middle_y]
  if {[free_point $candidate] ne $candidate} continue
  set longest_branch 0.0
  dict for {name tap} $taps {
    set longest_branch [expr {max($longest_branch, [path_length [channel_route $candidate [dict get $tap point]]])}]
  }
  if {$longest_branch < $root_longest - 0.5} {
    set root $candidate
    set root_longest $longest_branch
  }
}
puts [format "htree: root at %.1f %.1f, longest branch %.1f um" {*}$root $root_longest]

# branch lengths: the longest sets the length of all
set longest 0.0
dict for {name tap} $taps {
  set longest [expr {max($longest, [path_length [channel_route $root [dict get $tap point]]])}]
}

# A short branch is lengthened by a spur, out along a vertical channel from the middle channel and back. Its tip
# must be a stage point, or the router would join the two stages beside it straight, so the depth is rounded to
# the segment. A partition's clock pin keeps what the rounding leaves as a longer or shorter last segment. A
# region's tap takes a spur no longer than needed and then moves on by the rest, ahead or to a side, over free
# ground.
proc plan_branch {tap segment} {
  global root longest channels die
  set point [dict get $tap point]
  set direct [channel_route $root $point]
  if {[path_length $direct] >= $longest - 0.5} {
    return [list 0.0 $direct]
  }
  set flexible [expr {[dict get $tap kind] eq "region"}]
  set best_error Inf
  set best_walk $direct
  if {$flexible} {
    set best_error [expr {$longest - [path_length $direct]}]
  }
  foreach x $channels {
    set start [list $x [lindex $root 1]]
    set out [channel_route $root $start]
    set back [channel_route $start $point]
    set ideal [expr {($longest - [path_length $out] - [path_length $back]) / 2.0}]
    if {$ideal < 0.0} continue
    set tip_stage [expr {([path_length $out] + $ideal) / $segment}]
    foreach stages [list [expr {floor($tip_stage)}] [expr {ceil($tip_stage)}]] {
      set depth [expr {$stages * $segment - [path_length $out]}]
      if {$depth <= 0.0 || ($flexible && $depth > $ideal + 0.01)} continue
      set away [expr {[lindex $point 1] >= [lindex $root 1] ? -1.0 : 1.0}]
      foreach sign [list $away [expr {-$away}]] {
        set tip_y [expr {[lindex $root 1] + $sign * $depth}]
        if {$tip_y < [lindex $die 1] + 1.0 || $tip_y > [lindex $die 3] - 1.0} continue
        if {![vertical_free $x [lindex $root 1] $tip_y]} continue
        set error [expr {2.0 * abs($depth - $ideal)}]
        if {$error < $best_error - 0.1} {
          set best_error $error
          set best_walk [concat [lrange $out 0 end-1] [list $start [list $x $tip_y]] $back]
        }
        break
      }
    }
  }
  return [list $best_error $best_walk]
}

# The stage count is the one, from the least that keeps segments within htree_segment, that leaves the
# partitions' branches closest to the common length.
set least_stages [expr {max(1, int(ceil($longest / $htree_segment)))}]
set stages $least_stages
set best_error Inf
for {set count $least_stages} {$count <= $least_stages + 3} {incr count} {
  set segment [expr {$longest / $count}]
  set worst 0.0
  set errors {}
  dict for {name tap} $taps {
    set error [lindex [plan_branch $tap $segment] 0]
    lappend errors [format %.1f $error]
    if {[dict get $tap kind] eq "partition"} {
      set worst [expr {max($worst, $error)}]
    }
  }
  puts [format "htree: %d segments of %.1f um leave the partitions' branches within %.1f um (all: %s)" \
    $count $segment $worst [join $errors " "]]
  if {$worst < $best_error - 0.5} {
    set stages $count
    set best_error $worst
  }
}
set segment [expr {$longest / $stages}]
puts [format "htree: %d taps, branches of %.1f um in %d segments of %.1f um" [dict size $taps] $longest $stages \
  $segment]

# buffers and nets of the tree
set buffer_master [[ord::get_db] findMaster $htree_buffer]
proc tree_buffer {name point input {master ""}} {
  global block dbu buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# trunk from the clock pin to the root
lassign [box_um [[$block findBTerm clk] getBBox]] cx0 cy0 cx1 cy1
set inset 3.0
set pin_point [list [expr {min(max(($cx0 + $cx1) / 2.0, [lindex $die 0] + $inset), [lindex $die 2] - $inset)}] \
  [expr {min(max(($cy0 + $cy1) / 2.0, [lindex $die 1] + $inset), [lindex $die 3] - $inset)}]]
set trunk [channel_route $pin_point $root]
set trunk_stages [expr {max(1, int(ceil([path_length $trunk] / $htree_segment)))}]
set trunk_step [expr {[path_length $trunk] / $trunk_stages}]
set tree_nets {}
set net $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set net [tree_buffer htree_trunk_$stage [point_at $trunk [expr {$stage * $trunk_step}]] $net]
  lappend tree_nets $net
}
set root_net [tree_buffer htree_root $root $net]
lappend tree_nets $root_net

# branches, with a stage at every segment and the last at the tap
set tap_net_of {}
set ungated_nets {}
dict for {name tap} $taps {
  set walk [lindex [plan_branch $tap $segment] 1]
  set point [dict get $tap point]
  if {[dict get $tap kind] eq "region"} {
    set excess [expr {$longest - [path_length $walk]}]
    if {$excess > 0.0} {
      set last [lindex $walk end]
      set previous $last
      foreach candidate [lreverse [lrange $walk 0 end-1]] {
        if {abs([lindex $candidate 0] - [lindex $last 0]) + abs([lindex $candidate 1] - [lindex $last 1]) > 1.0} {
          set previous $candidate
          break
        }
      }
      lassign $last lx ly
      lassign $previous px py
      if {$lx != $px} {
        set ahead [list [expr {$lx > $px ? 1.0 : -1.0}] 0.0]
      } else {
        set ahead [list 0.0 [expr {$ly >= $py ? 1.0 : -1.0}]]
      }
      lassign $ahead ax ay
      foreach direction [list $ahead [list $ay $ax] [list [expr {-$ay}] [expr {-$ax}]]] {
        lassign $direction dx dy
        set moved [list [expr {[lindex $last 0] + $dx * $excess}] [expr {[lindex $last 1] + $dy * $excess}]]
        if {[lindex $moved 0] < [lindex $die 0] + 1.0 || [lindex $moved 0] > [lindex $die 2] - 1.0 ||
            [lindex $moved 1] < [lindex $die 1] + 1.0 || [lindex $moved 1] > [lindex $die 3] - 1.0} continue
        if {[blocked_length $last $moved] > 0.0} continue
        set point $moved
        lappend walk $point
        break
      }
    }
    dict set taps $name point $point
  }
  set net $root_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set net [tree_buffer htree_${name}_$stage [point_at $walk [expr {$stage * $segment}]] $net]
    lappend tree_nets $net
  }
  set net [tree_buffer htree_${name}_$stages $point $net]
  $net rename htree_tap_$name
  if {[dict get $tap kind] eq "region"} {
    lassign $point x y
    foreach member [dict get $tap_regions $name] {
      set region [$block findRegion $member]
      foreach box [$region getBoundaries] {
        lassign [box_um $box] bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          [lindex [$region getGroups] 0] addInst [$block findInst htree_${name}_$stages]
        }
      }
    }
  }
  set gate_pins {}
  set other_pins {}
  foreach iterm [dict get $tap sinks] {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }

  # Registers behind a region's clock gates come later than the others by the gate and its own tree, so the
  # ungated registers hang on a buffer of their own, which can take pad buffers apart from the gates.
  if {[dict get $tap kind] eq "region" && [llength $gate_pins] > 0 && [llength $other_pins] > 0} {
    set ungated [tree_buffer htree_ungated_$name $point $net [[ord::get_db] findMaster $htree_pad_buffer]]
    dict set ungated_nets $name $ungated
    set gate_target $net
  } else {
    set ungated $net
    set gate_target $net
  }
  foreach iterm $gate_pins {
    $iterm connect $gate_target
  }
  foreach iterm $other_pins {
    $iterm connect $ungated
  }
  dict set tap_net_of $name $net
  puts [format "htree: tap %s at %.1f %.1f, %d sinks, branch %.1f um" $name {*}$point \
    [llength [dict get $tap sinks]] [expr {min([path_length $walk], $longest)}]]
}

# legal places, supplies, and the tree kept as built
global_connect
detailed_placement
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The tree's own nets reach no register, so the clock layer range keeps them on M6 and M7, at double width
# and spacing.
set_routing_layers -signal M2-$top_signal_layer -clock $htree_layers
create_ndr -name htree_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr htree_rule -net [$net getName]
}

# region trees below their taps, the gated nets in them, and the register port's own clock
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found $output
      }
    }
  }
  return $found
}
set tree_roots {}
dict for {name tap} $taps {
  if {[dict get $tap kind] eq "region"} {
    set net [dict get $tap_net_of $name]
    lappend tree_roots $net {*}[gated_nets $net]
    if {[dict exists $ungated_nets $name]} {
      lappend tree_roots [dict get $ungated_nets $name]
    }
  }
}
set port_clock_net [[$block findBTerm cfg_clk] getNet]
lappend tree_roots $port_clock_net {*}[gated_nets $port_clock_net]
clock_tree_synthesis -clk_nets [lmap net $tree_roots {$net getName}] -buf_list $region_tree_buffers \
  -max_skew $region_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The partitions' views give their internal insertion as the clock pin's clock tree delay, a table by the
# pin's slew whose first entry is taken. Regions and partitions alike get buffers below their taps until their
# registers see the largest insertion of either kind.
set partition_delays {}
foreach file $::env(BLOCK_LIBS_SS) {
  set in [open $file]
  set text [read $in]
  close $in
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  set next_pin [string first "pin(" $text [expr {$start + 1}]]
  if {!($start >= 0 && $arc > $start && ($next_pin < 0 || $arc < $next_pin) &&
        [regexp -start $arc {values\("\s*([-0-9.eE+]+)[,"]} $text found delay])} {
    error "htree: no clock tree delay at the clock pin in $file"
  }
  if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text found cell]} {
    error "htree: no cell in $file"
  }
  dict set partition_delays $cell [expr {$delay * $scale}]
}
puts "htree: clock tree delay in the partition views (ps): $partition_delays"
set delays [dict values $partition_delays]
proc region_insertion {name} {
  global tap_net_of
  set net [dict get $tap_net_of $name]
  set tap [tap_arrival $net ss]
  set sum 0.0
  set count 0
  foreach pin [region_register_pins $net] {
    set sum [expr {$sum + [clock_arrival $pin ss]}]
    incr count
  }
  return [expr {$sum / $count - $tap}]
}

# Registers behind each clock gate, and those behind none, come out of trees that were built apart. Every such
# group gets pad buffers at its own root until its mean arrival meets that of the latest group of its region.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin ss]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc region_gates {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend gates $inst
        } elseif {[string match BUF* $master] && ![string match htree_ungated_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $gates
}
dict for {name tap} $taps {
  if {[dict get $tap kind] ne "region"} continue
  set groups {}
  foreach gate [region_gates [dict get $tap_net_of $name]] {
    set pins [region_register_pins [[$gate findITerm GCLK] getNet]]
    if {[llength $pins] > 0} {
      dict set groups [$gate getName] [list $pins pin [$gate findITerm CLK]]
    }
  }
  if {[dict exists $ungated_nets $name]} {
    set ungated [dict get $ungated_nets $name]
    dict set groups ungated [list [region_register_pins $ungated] net $ungated]
  }
  if {[dict size $groups] < 2} continue
  set means [dict map {group entry} $groups {mean_arrival [lindex $entry 0]}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set pads 0
  dict for {group entry} $groups {
    lassign $entry pins kind root
    set gap [expr {$latest - [dict get $means $group]}]
    while {$gap > $htree_pad_tolerance && $pads < 64} {
      if {$kind eq "pin"} {
        set loads [list $root]
      } else {
        set loads [load_pins $root]
      }
      lassign [[[lindex $loads 0] getInst] getLocation] lx ly
      insert_buffer -buffer_cell $htree_pad_buffer -load_pins [lmap iterm $loads {timing_pin $iterm}] \
        -location [list [to_um $lx] [to_um $ly]] -buffer_name htree_pad_$name -net_name htree_pad_${name}_net
      incr pads
      estimate_parasitics -placement
      set previous $gap
      set gap [expr {$latest - [mean_arrival $pins]}]
      if {abs($gap) > abs($previous)} {
        break
      }
    }
  }
  set means [dict map {group entry} $groups {mean_arrival [lindex $entry 0]}]
  puts [format "htree: region %s, %d register groups within %.1f ps after %d pad buffers" $name [dict size $groups] \
    [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}] $pads]
}

set insertions {}
dict for {name tap} $taps {
  if {[dict get $tap kind] eq "region"} {
    dict set insertions $name [region_insertion $name]
  }
}
set insertion_target [tcl::mathfunc::max {*}$delays {*}[dict values $insertions]]
puts [format "htree: insertion target %.1f ps" $insertion_target]

# Pad buffers below a tap until the insertion that a measure gives comes within the tolerance of the target. A pad
# below a region's tap drives the region's whole first stage, so it is a strong one: a BUFx4 there added 78 ps to
# the register port's region, and the region then stood 43 ps late or 35 ps early, which moved the top's mean
# arrival or the capture of the flags of empty underlyings (trial T38). A pad that leaves the insertion further
# from the target than before is taken out again.
proc pad_tap {name measure} {
  global taps tap_net_of insertion_target htree_pad_buffer htree_region_pad_buffer htree_pad_tolerance
  set net [dict get $tap_net_of $name]
  set cell $htree_pad_buffer
  if {[dict get $taps $name kind] eq "region"} {
    set cell $htree_region_pad_buffer
  }
  set pads 0
  set insertion [apply $measure $name]
  while {$insertion_target - $insertion > $htree_pad_tolerance && $pads < 24} {
    set iterms [load_pins $net]
    set loads [lmap iterm $iterms {timing_pin $iterm}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [dict get $taps $name point] \
      -buffer_name htree_pad_$name -net_name htree_pad_${name}_net
    estimate_parasitics -placement
    set padded [apply $measure $name]
    if {abs($insertion_target - $padded) > abs($insertion_target - $insertion)} {
      set pad_net [[lindex $iterms 0] getNet]
      foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set pad [$iterm getInst]
        }
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      puts [format "htree: a pad below %s would give %.1f ps, taken out" $name $padded]
      break
    }
    incr pads
    set insertion $padded
  }
  puts [format "htree: %s %s insertion %.1f ps after %d pad buffers" [dict get $taps $name kind] $name \
    $insertion $pads]
}
dict for {name insertion} $insertions {
  pad_tap $name {{name} {region_insertion $name}}
}
dict for {name tap} $taps {
  if {[dict get $tap kind] eq "partition"} {
    pad_tap $name {{name} {
      global taps tap_net_of partition_delays
      set pin [timing_pin [lindex [dict get $taps $name sinks] 0]]
      set master [[[ord::get_db_block] findInst $name] getMaster]
      expr {[clock_arrival $pin ss] - [tap_arrival [dict get $tap_net_of $name] ss] +
            [dict get $partition_delays [$master getName]]}
    }}
  }
}
detailed_placement
estimate_parasitics -placement

# Registers that capture an input listed in htree_early_inputs (the level's settings) take their clock
# htree_early_stages tree buffers early. Sign-off times such an input against the register nearest the mean
# arrival at each corner, and its hold delay at ff then costs about twice as much delay at ss, while an earlier
# capture clock gains hold at ff for about 1.5 times as much setup at ss, since the ss check takes the capture
# clock's early delay and the ff check its late one. Run R19 met hold at ff by 0.3 ps with 66 ps of data delay on
# oe_credit and missed setup at ss by 5.4 ps. Sign-off also holds every port register within 40 ps of the mean
# arrival, so one stage (about 30 ps at ss) is the most there is room for: three stages put the register 86 ps
# early (run R21), and one stage with a hold margin of 2 ps met setup by 2.2 ps and hold by 3.8 ps (run E39).
proc hoist_clock_pin {iterm} {
  set leaf [$iterm getNet]
  set driver {}
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "htree: the clock of [[$iterm getInst] getName] comes from no tree buffer"
  }
  set parent [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  puts "htree: [[$iterm getInst] getName] clocked from [$parent getName] ahead of [$driver getName]"
}
# registers within a few cells of an input port, found through the database
proc capturing_registers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "htree: no input $port"
  }
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {$inst ni $found} {
            lappend found $inst
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
if {[info exists htree_early_inputs]} {
  foreach port $htree_early_inputs {
    set registers [capturing_registers $port]
    if {[llength $registers] == 0} {
      error "htree: no register captures $port"
    }
    foreach inst $registers {
      for {set stage 0} {$stage < $htree_early_stages} {incr stage} {
        hoist_clock_pin [$inst findITerm CLK]
      }
    }
  }
  estimate_parasitics -placement
}
