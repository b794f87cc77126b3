set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# scan enable net
set enable_port [$scan_block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: [$scan_block getName] has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block scan_en]
  $enable_port connect $enable_net
}

# every plain flop becomes its scan twin, with the enable on SE and SI left for stitching
set swapped 0
set reset_flops 0
set refused {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }

    # the scan flop has two pins more, which swapMaster refuses, so the instance is made again under its name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [list [$iterm getNet] [$iterm isSpecial]]
      }
    }
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $scan_block $scan_master $name]
    dict for {pin connection} $nets {
      lassign $connection net special
      set iterm [$inst findITerm $pin]
      $iterm connect $net
      if {$special} {
        $iterm setSpecial
      }
    }
    [$inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setOrigin {*}$origin
      $inst setPlacementStatus $status
    }
    incr swapped
  } elseif {[string match DFFASRHQN* $master_name] && [string match *reset_sync* [$inst getName]]} {
    # the reset synchronizers' flops have an asynchronous reset, which no scan flop of the kit has
    incr reset_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}

if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] registers have no scan twin, among them [lrange $refused 0 4]"
}
if {$swapped == 0} {
  error "scan swap: [$scan_block getName] has no flop to swap"
}
puts "scan swap: $swapped flops now scan flops, $reset_flops reset synchronizer flops left off the chains"
