set report build/qrs_top/reports/tap_arrivals.txt
if {[info exists ::env(TAP_REPORT)]} {
  set report $::env(TAP_REPORT)
}
set limit 25.0
if {[info exists ::env(LIMIT_PS)]} {
  set limit $::env(LIMIT_PS)
}

# one tap at each partition instance and at each top region
set expected 8

if {[catch {open $report} channel]} {
  puts "FAIL  tap_window  cannot read $report"
  exit 1
}
set arrivals {ss {} ff {}}
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {![regexp {^tap\s+(\S+)\s+ss_ps\s+(-?[0-9.]+)\s+ff_ps\s+(-?[0-9.]+)\s*$} $line -> name ss ff]} {
    puts "FAIL  tap_window  line $number of $report not understood: $line"
    exit 1
  }
  dict lappend arrivals ss $ss
  dict lappend arrivals ff $ff
}
close $channel

set taps [llength [dict get $arrivals ss]]
if {$taps != $expected} {
  puts "FAIL  tap_window  $taps taps in $report, $expected planned"
  exit 1
}
set ok 1
set words {}
foreach corner {ss ff} {
  set values [lsort -real [dict get $arrivals $corner]]
  set spread [expr {[lindex $values end] - [lindex $values 0]}]
  if {$spread > $limit} {
    set ok 0
  }
  lappend words [format "%s %.1f ps" $corner $spread]
}
puts [format "%s  tap_window  %s against %.1f ps over %d taps" [expr {$ok ? "pass" : "FAIL"}] [join $words ", "] $limit $taps]
exit [expr {$ok ? 0 : 1}]
