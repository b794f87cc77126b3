set hold_limit 7.0
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
  set hold_limit $::env(HOLD_LIMIT_PCT)
}
set slvt_limit 28.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set slvt_limit $::env(SLVT_LIMIT_PCT)
}

foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file readable $file]} {
    puts "FAIL  cells  cannot read $file"
    exit 1
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Hold repair names every buffer it inserts hold followed by a number, and nothing else in the flow uses that
# name, so the name finds them. Taps, fill and decap are not logic and count in neither share.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL  hold_buffers  no standard cells in [$block getName]"
  puts "FAIL  slvt  no standard cells in [$block getName]"
  exit 1
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_ok [expr {$hold_share < $hold_limit}]
set slvt_ok [expr {$slvt_share <= $slvt_limit}]
set dbu [$block getDbUnitsPerMicron]
puts [format "%s  hold_buffers  %.2f%% of cell area against less than %.1f%% (%d buffers, %.1f of %.1f um2)" \
  [expr {$hold_ok ? "pass" : "FAIL"}] $hold_share $hold_limit $hold_cells \
  [expr {$hold_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
puts [format "%s  slvt  %.2f%% of cells against at most %.1f%% (%d of %d)" \
  [expr {$slvt_ok ? "pass" : "FAIL"}] $slvt_share $slvt_limit $slvt $cells]
exit [expr {$hold_ok && $slvt_ok ? 0 : 1}]
