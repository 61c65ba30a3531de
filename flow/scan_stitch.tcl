set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a cell that a clock or a scan path passes unchanged
proc pass_through_input {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return [$inst findITerm A]
  }
  return NULL
}

# root net of the clock tree that reaches a pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [pass_through_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

# the first stage of a synchronizer samples another domain or the pll, directly or through the
# few gates of a synchronous reset or a test-mode reset mux; registers that capture qualified
# data from another domain match too, and no chain ends on any of them
proc samples_other_domain {flop domain} {
  set queue [list [list [[$flop findITerm D] getNet] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "ring_pll"} {
      return 1
    }
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [clock_root $clock] ne $domain} {
        return 1
      }
      continue
    }
    # buffers and inverters that placement's repairs put in count no level
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set step [expr {[llength $inputs] > 1}]
    if {$depth + $step <= 4} {
      foreach iterm $inputs {
        lappend queue [list [$iterm getNet] [expr {$depth + $step}]]
      }
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set order {}
foreach {domain flops} $domains {
  lappend order [list $domain [llength $flops]]
}
set order [lsort -integer -increasing -index 1 $order]
set total 0
foreach entry $order {
  lassign $entry domain count
  puts "scan: domain [$domain getName] $count flops"
  incr total $count
}

# serpentine through each domain in columns, largest domain last, so that a chain
# changes domain only where one domain's list ends and every chain ends on a register of
# the block clock, on which the scan outputs are timed; the column count keeps the sum of
# the steps along and across the columns least
set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set columns [expr {max(1, round(sqrt($total * $core_width / (3.0 * $core_height))))}]
set column_width [expr {$core_width / double($columns)}]
set sequence {}
foreach entry $order {
  set domain [lindex $entry 0]
  set keyed {}
  foreach flop [dict get $domains $domain] {
    lassign [centre $flop] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $along $flop]
  }
  set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # the chain changes domain after the last flop through a lockup latch, which a synchronizer's first
  # stage must not feed: the nearest flop before it that samples its own domain takes its place
  if {[samples_other_domain [lindex $walk end] $domain]} {
    for {set j [expr {[llength $walk] - 2}]} {$j >= 0} {incr j -1} {
      if {![samples_other_domain [lindex $walk $j] $domain]} {
        set walk [concat [lreplace $walk $j $j] [list [lindex $walk $j]]]
        break
      }
    }
  }
  foreach flop $walk {
    lappend sequence [list $flop $domain]
  }
}

# equal cuts, then no chain ends on a synchronizer's first stage
set per_chain [expr {int(ceil($total / double($chains)))}]
set cut {}
for {set k 0} {$k < $chains} {incr k} {
  set members [lrange $sequence [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set last [expr {[llength $members] - 1}]
  lassign [lindex $members $last] flop domain
  if {[samples_other_domain $flop $domain]} {
    for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $members $j] other other_domain
      if {$other_domain eq $domain && ![samples_other_domain $other $domain]} {
        set members [concat [lreplace $members $j $j] [list [lindex $members $j]]]
        break
      }
    }
  }
  lappend cut $members
}

# chain k goes to the scan_in[k] and scan_out[k] pair nearest its middle
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set by_port {}
for {set k 0} {$k < $chains} {incr k} {
  lappend by_port [list $k [expr {([port_x "scan_in\[$k\]"] + [port_x "scan_out\[$k\]"]) / 2}]]
}
set by_chain {}
for {set k 0} {$k < $chains} {incr k} {
  set xs 0
  foreach member [lindex $cut $k] {
    set xs [expr {$xs + [lindex [centre [lindex $member 0]] 0]}]
  }
  lappend by_chain [list $k [expr {$xs / max(1, [llength [lindex $cut $k]])}]]
}
set assignment {}
foreach chain_entry [lsort -real -index 1 $by_chain] port_entry [lsort -real -index 1 $by_port] {
  dict set assignment [lindex $chain_entry 0] [lindex $port_entry 0]
}

proc remove_driver_cone {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      remove_driver_cone $input
    }
  }
}

proc place_at {inst at} {
  $inst setLocation {*}$at
  $inst setPlacementStatus PLACED
}

# stitch
set latches 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
dict for {chain port} $assignment {
  set members [lindex $cut $chain]
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $in_bterm connect $net
  }
  set previous_domain {}
  set previous_flop {}
  foreach member $members {
    lassign $member flop domain
    if {$previous_domain ne {} && $domain ne $previous_domain} {
      # lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${port}_$latches"]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      place_at $latch [centre $previous_flop]
      incr latches
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    set previous_domain $domain
    set previous_flop $flop
  }
  # the netlist ties scan_out low; that driver goes, unless the net serves more than the port
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 1 && [llength [$out_net getITerms]] == 1} {
    remove_driver_cone $out_net
  } else {
    if {$out_net ne "NULL"} {
      $out_bterm disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    $out_bterm connect $out_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_at $buffer [centre $previous_flop]
  puts "scan: chain $port, [llength $members] flops"
}
puts "scan: $chains chains, $total flops, $latches lockup latches, $columns columns"
global_connect
