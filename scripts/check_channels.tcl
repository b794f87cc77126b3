set limit 12.0
if {[info exists ::env(LIMIT_UM)]} {
  set limit $::env(LIMIT_UM)
}

foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file readable $file]} {
    puts "FAIL  channels  cannot read $file"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set partition_masters {qrs_bank qrs_dispatch}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [$inst getBBox]
    dict set partitions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $partitions] < 2} {
  puts "FAIL  channels  [dict size $partitions] partition instances in [$block getName]"
  exit 1
}

# a box lies between two partitions when it enters the space that they face across
proc blocks_channel {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# facing pairs in x and in y, with nothing between them
set channels {}
dict for {name_a box_a} $partitions {
  lassign $box_a ax0 ay0 ax1 ay1
  dict for {name_b box_b} $partitions {
    if {$name_a eq $name_b} continue
    lassign $box_b bx0 by0 bx1 by1
    set space {}
    if {$bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
      set space [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      set gap [expr {$bx0 - $ax1}]
    } elseif {$by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
      set space [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      set gap [expr {$by0 - $ay1}]
    }
    if {$space eq {}} continue
    set open 1
    dict for {name_c box_c} $partitions {
      if {$name_c ne $name_a && $name_c ne $name_b && [blocks_channel $box_c {*}$space]} {
        set open 0
      }
    }
    if {$open} {
      lappend channels [list "$name_a-$name_b" [expr {double($gap) / $dbu}]]
    }
  }
}

# egress strip between the easternmost partition and the east edge of the die
set east {}
dict for {name box} $partitions {
  if {$east eq {} || [lindex $box 2] > [lindex [dict get $partitions $east] 2]} {
    set east $name
  }
}
lappend channels [list "$east-east_edge" [expr {double([$die xMax] - [lindex [dict get $partitions $east] 2]) / $dbu}]]

set widest {}
set over {}
foreach channel $channels {
  lassign $channel name width
  if {$widest eq {} || $width > [lindex $widest 1]} {
    set widest $channel
  }
  if {$width > $limit + 1e-6} {
    lappend over [format "%s %.2f" $name $width]
  }
}
set ok [expr {[llength $over] == 0}]
puts [format "%s  channels  widest %.2f um (%s) against %.1f um, %d channels, %d over%s" \
  [expr {$ok ? "pass" : "FAIL"}] [lindex $widest 1] [lindex $widest 0] $limit [llength $channels] [llength $over] \
  [expr {$ok ? "" : ": [join $over {, }]"}]]
exit [expr {$ok ? 0 : 1}]
