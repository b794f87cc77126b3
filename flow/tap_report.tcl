set tap_window 25.0

# timing pin of a database pin
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "tap report: no timing pin $name"
  }
  return $pin
}

# latest arrival of the rising clock edge at a pin in one corner (ps)
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text found arrival]} {
    error "tap report: no clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return $arrival
}

# tap nets of the tree by tap name
proc tap_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^htree_tap_(.+)$} [$net getName] found name]} {
      dict set nets $name $net
    }
  }
  return $nets
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# a tap arrives when its last load does: a partition's clock pin, or the first cells of a region's tree
proc tap_arrival {net corner} {
  set latest -Inf
  foreach iterm [load_pins $net] {
    set latest [expr {max($latest, [clock_arrival [timing_pin $iterm] $corner])}]
  }
  if {$latest == -Inf} {
    error "tap report: tap net [$net getName] has no load"
  }
  return $latest
}

# register clock pins below a net, through buffers, inverters and clock gates
proc region_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        } elseif {[$iterm isClocked]} {
          lappend pins [timing_pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc write_tap_report {file} {
  global tap_window
  set nets [tap_nets]
  if {[dict size $nets] == 0} {
    error "tap report: the design has no tap nets"
  }
  set spread {}
  foreach corner {ss ff} {
    set arrivals {}
    dict for {name net} $nets {
      dict set arrivals $name [tap_arrival $net $corner]
    }
    dict set spread $corner [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - \
      [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    dict set all $corner $arrivals
  }
  set out [open $file w]
  dict for {name net} $nets {
    puts $out [format "tap %s ss_ps %.1f ff_ps %.1f" $name [dict get $all ss $name] [dict get $all ff $name]]
  }
  close $out
  set value [dict get $spread ss]
  set summary [format "tap spread ss %.1f ps against %.1f ps (%s), ff %.1f ps" $value $tap_window \
    [expr {$value <= $tap_window ? "met" : "missed"}] [dict get $spread ff]]
  set out [open [file rootname $file]_spread.txt w]
  puts $out $summary
  close $out
  puts $summary
  set in [open $file]
  puts [read $in]
  close $in
}
