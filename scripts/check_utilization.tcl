set level $::env(LEVEL)
set targets {qrs_bank 62.0 qrs_dispatch 64.0}
if {![dict exists $targets $level]} {
  puts "FAIL  utilization  $level has no utilization target"
  exit 1
}
set target [dict get $targets $level]
if {[info exists ::env(TARGET_PCT)]} {
  set target $::env(TARGET_PCT)
}

# The core is sized at the target from the placed cell area, so the figure must stay close to it on every
# later database. Two points either way allows for the tree and the repairs without hiding a core that is
# far too large or too full.
set tolerance 2.0
if {[info exists ::env(TOLERANCE_PCT)]} {
  set tolerance $::env(TOLERANCE_PCT)
}

foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file readable $file]} {
    puts "FAIL  utilization  cannot read $file"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# halo from the flow's settings
set settings_file flow/$level.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]; $settings eval {set macro_halo}} halo]} {
  puts "FAIL  utilization  no macro_halo in $settings_file"
  exit 1
}
interp delete $settings
set margin [expr {round($halo * $dbu)}]

# Fill and decap cells (class CORE SPACER) are left out, since they only occupy what the logic leaves free.
# Taps, end caps and tie cells are standard cells that take row sites, so they count.
set core [$block getCoreArea]
set keep_outs {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {max([$box xMin] - $margin, [$core xMin])}] \
                            [expr {max([$box yMin] - $margin, [$core yMin])}] \
                            [expr {min([$box xMax] + $margin, [$core xMax])}] \
                            [expr {min([$box yMax] + $margin, [$core yMax])}]]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# union of the macros with their halos, on the grid of their edges, since halos of neighbours overlap
set xs {}
set ys {}
foreach box $keep_outs {
  lappend xs [lindex $box 0] [lindex $box 2]
  lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set covered 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    foreach box $keep_outs {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
        set covered [expr {$covered + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}

set core_area [expr {double([$core dx]) * [$core dy]}]
set free [expr {$core_area - $covered}]
if {$free <= 0 || $cell_area <= 0} {
  puts "FAIL  utilization  nothing to measure (free area $free, cell area $cell_area)"
  exit 1
}
set figure [expr {100.0 * $cell_area / $free}]
set ok [expr {abs($figure - $target) <= $tolerance}]
set um2 [expr {double($dbu) * $dbu}]
puts [format "%s  utilization  %.1f%% against %.1f%% +/- %.1f (cells %.0f um2 over %.0f um2 outside %d macros with %.1f um halos)" \
  [expr {$ok ? "pass" : "FAIL"}] $figure $target $tolerance [expr {$cell_area / $um2}] [expr {$free / $um2}] \
  [llength $keep_outs] $halo]
exit [expr {$ok ? 0 : 1}]
