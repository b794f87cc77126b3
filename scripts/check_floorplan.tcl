# Holds a placed level and the flow's settings to the floorplan and scan targets of the specification.
# Environment: LEVEL, DEF, LEFS (technology first), CHAINS (the stitcher's chain report), SETTINGS (flow/LEVEL.tcl).

set level $::env(LEVEL)
set failures 0

proc check {ok name detail} {
  global failures
  if {$ok} {
    puts "pass  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# targets
set targets {
  qrs_bank {utilization 0.62 top_layer M5 chains 4}
  qrs_dispatch {utilization 0.64 top_layer M5 chains 4}
  qrs_top {top_layer M7 chains 4}
}
set target [dict get $targets $level]
set pin_sides {
  qrs_bank {{off_* vrd_* cb_ack cb_rdata*} E {*} W}
  qrs_dispatch {{off_* vrd_*} W {qt_* credit} E {*} N}
  qrs_top {{pe0_* pe1_*} W {oe_*} E {*} N}
}
set halo 1.0
set pin_clearance 5.0
set channel_limit 12.0
set layers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}

# settings of the flow
set settings [interp create]
$settings eval [list source $::env(SETTINGS)]
if {[dict exists $target utilization]} {
  set setting [$settings eval {set utilization}]
  check [expr {abs($setting - [dict get $target utilization]) < 1e-6}] settings/utilization "flow $setting"
  set growth [$settings eval {set cell_growth}]
  check [expr {$growth >= 1.0 && $growth <= 1.3}] settings/growth "flow $growth"
}
set setting [$settings eval {set macro_halo}]
check [expr {$setting >= $halo}] settings/halo "flow $setting um"
interp delete $settings

# instances by kind
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match BLOCK* $class]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    lappend flops $inst
  }
}

# utilization: cell area over the rows, which cover the core outside macros and their halos
if {[dict exists $target utilization]} {
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {$cell_area / $free}]
  set goal [dict get $target utilization]
  set placed_goal [expr {$goal / $growth}]
  check [expr {$utilization >= $placed_goal - 0.02 && $utilization <= $goal + 0.02}] utilization \
    [format "%.3f of %.0f um2 (target %.2f routed, %.2f placed before the tree and repairs)" $utilization $free \
      $goal $placed_goal]
}

# keep-outs: no cell within a macro's halo
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round(($halo - 0.05) * $dbu)}]
  set xl [expr {[$box xMin] - $margin}]
  set yl [expr {[$box yMin] - $margin}]
  set xh [expr {[$box xMax] + $margin}]
  set yh [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    if {[string match BLOCK* [[$other getMaster] getType]]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $xl && [$cell xMin] < $xh && [$cell yMax] > $yl && [$cell yMin] < $yh} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] keep_out "$intruders cells inside macro halos"

# macro orientation: the pin edge (west in R0) faces open space
set blocked_pins {}
foreach inst $macros {
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {$level eq "qrs_top"} continue
  if {$orient ni {R0 MY MX R180}} {
    lappend blocked_pins "$master:$orient"
    continue
  }
  set box [$inst getBBox]
  set clearance [expr {round($pin_clearance * $dbu)}]
  if {$orient in {R0 MX}} {
    set xl [expr {[$box xMin] - $clearance}]
    set xh [$box xMin]
  } else {
    set xl [$box xMax]
    set xh [expr {[$box xMax] + $clearance}]
  }
  set open [expr {$xl >= [$core xMin] && $xh <= [$core xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMax] > $xl && [$obox xMin] < $xh && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      set open 0
    }
  }
  if {!$open} {
    lappend blocked_pins [$inst getName]
  }
}
check [expr {[llength $blocked_pins] == 0}] macro_orientation \
  "[llength $macros] macros, [llength $blocked_pins] without $pin_clearance um open at their pin edge [lrange $blocked_pins 0 3]"

# pin sides and layers
proc side_of {box} {
  global die
  set distances [list W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
                      S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  set least {}
  foreach {side distance} $distances {
    if {$least eq {} || $distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}
set wrong {}
set too_high {}
set top_number [dict get $layers [dict get $target top_layer]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want {}
  foreach {patterns side} [dict get $pin_sides $level] {
    foreach pattern $patterns {
      if {$want eq {} && [string match $pattern $name]} {
        set want $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[side_of $box] ne $want} {
        lappend wrong "$name:[side_of $box]"
      }
      if {[dict get $layers [[$box getTechLayer] getName]] > $top_number} {
        lappend too_high $name
      }
    }
  }
}
check [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their side [lrange $wrong 0 5]"
check [expr {[llength $too_high] == 0}] pin_layers "[llength $too_high] pins above [dict get $target top_layer]"

# wires, once routed, stay at or below the level's top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[dict get $layers [[$shape getTechLayer] getName]] > $top_number} {
      incr high_wires
      break
    }
  }
}
check [expr {$high_wires == 0}] routing_layers "$high_wires signal nets above [dict get $target top_layer]"

# top: outline, channels and the partitions' places
if {$level eq "qrs_top"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  check [expr {$aspect >= 1.5 && $aspect <= 1.7}] outline [format "%.1f x %.1f um, %.2f:1" $width $height $aspect]

  set boxes {}
  foreach inst $macros {
    dict set boxes [$inst getName] [$inst getBBox]
    dict set orients [$inst getName] [$inst getOrient]
  }
  set expected {u_bank0 R0 u_bank1 MX u_bank2 R0 u_bank3 MX}
  foreach {name orient} $expected {
    check [expr {[dict exists $orients $name] && [dict get $orients $name] eq $orient}] orientation/$name \
      "[expr {[dict exists $orients $name] ? [dict get $orients $name] : {missing}}], planned $orient"
  }
  set wide {}
  foreach {a b} {u_bank0 u_bank2 u_bank1 u_bank3 u_bank1 u_bank0 u_bank3 u_bank2} {
    set box_a [dict get $boxes $a]
    set box_b [dict get $boxes $b]
    set gap [expr {max([um [$box_b xMin]] - [um [$box_a xMax]], [um [$box_b yMin]] - [um [$box_a yMax]], \
                       [um [$box_a yMin]] - [um [$box_b yMax]])}]
    if {$gap > $channel_limit} {
      lappend wide "$a-$b:$gap"
    }
  }
  set dispatch [dict get $boxes u_dispatch]
  foreach bank {u_bank2 u_bank3} {
    set gap [expr {[um [$dispatch xMin]] - [um [[dict get $boxes $bank] xMax]]}]
    if {$gap > $channel_limit} {
      lappend wide "$bank-u_dispatch:$gap"
    }
  }
  set egress [expr {[um [$die xMax]] - [um [$dispatch xMax]]}]
  if {$egress > $channel_limit} {
    lappend wide "egress:$egress"
  }
  check [expr {[llength $wide] == 0}] channels "[llength $wide] wider than $channel_limit um $wide"
}

# scan: every flop is a scan flop but the reset synchronizers', and the chains hold them all
set plain {}
set scan 0
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan
  } elseif {[string match ICG* $name]} {
    continue
  } elseif {![string match *reset_sync* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
check [expr {[llength $plain] == 0}] scan_flops "[llength $plain] flops off scan [lrange $plain 0 3]"

set chain_count 0
set chained 0
set channel [open $::env(CHAINS)]
gets $channel header
while {[gets $channel line] >= 0} {
  if {[llength $line] < 3 || ![string is integer [lindex $line 0]]} break
  incr chain_count
  incr chained [lindex $line 2]
}
close $channel
check [expr {$chain_count == [dict get $target chains]}] chains "$chain_count chains, planned [dict get $target chains]"
check [expr {$chained == $scan}] chain_members "$chained flops on chains, $scan scan flops placed"

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
