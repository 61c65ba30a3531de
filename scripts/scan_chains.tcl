set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/stirling_vse/6_final.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/stirling_vse/scan_chains.txt"}]
set list_file [expr {[info exists ::env(SCAN_LIST)] ? $::env(SCAN_LIST) : ""}]
set cell_file [expr {[info exists ::env(SCAN_CELLS)] ? $::env(SCAN_CELLS) : ""}]
set chains 16
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_of $inst]]
}

proc is_lockup {inst} {
  return [expr {[string match DLL* [master_of $inst]] && [string match scan_lockup_* [$inst getName]]}]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# root of the clock tree above a clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [input_net $inst CLK]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [master_of $cell]]} {
      set above [input_net $cell CLK]
    } elseif {[is_buffer $cell] || [is_inverter $cell]} {
      set above [input_net $cell A]
    } else {
      break
    }
    if {$above eq "NULL"} {
      break
    }
    set net $above
  }
  return $net
}

proc root_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# the functional clock whose test-clock mux heads the tree, else the root net
proc clock_name {inst} {
  set root [clock_root $inst]
  if {$root eq "NULL"} {
    return none
  }
  set driver [driver_of $root]
  if {$driver ne "NULL" && [regexp {u_(clk|clk_reg|clk_ref)_mux\.} [[$driver getInst] getName] -> clock]} {
    return $clock
  }
  return [$root getName]
}

# a first stage samples the pll or a register of another clock tree within four gates of its d pin,
# buffers not counted. registers that capture qualified data from another domain count as well.
proc first_stage {flop} {
  if {[regexp {_sync\.meta_q} [$flop getName]]} {
    return 1
  }
  set domain [clock_root $flop]
  set queue [list [list [input_net $flop D] 0]]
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
      if {[$inst findITerm CLK] ne "NULL" && [clock_root $inst] ne $domain} {
        return 1
      }
      continue
    }
    set step [expr {[is_buffer $inst] || [is_inverter $inst] ? 0 : 1}]
    if {$depth + $step <= 4} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue [list [$iterm getNet] [expr {$depth + $step}]]
        }
      }
    }
  }
  return 0
}

# the scan enable reaches a pin through buffers and an even number of inverters
proc from_scan_enable {inst} {
  set net [input_net $inst SE]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[is_inverter $cell]} {
      incr inversions
    } elseif {![is_buffer $cell]} {
      return 0
    }
    set net [input_net $cell A]
  }
  return 0
}

# one chain, from scan_out back to scan_in. a fork towards two scan inputs shows as a flop reached twice.
# each element keeps the inversions between the value it holds and scan_out.
proc trace {block k} {
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    error "scan_out\[$k\] missing or unconnected"
  }
  set net [$out_port getNet]
  set elements {}
  set inversions 0
  while {1} {
    set sources {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {[llength $sources] && $driver ne "NULL"} {
      error "chain $k: net [$net getName] has a port and a cell as drivers"
    }
    if {[llength $sources]} {
      if {$sources ne [list "scan_in\[$k\]"]} {
        error "chain $k: reaches port [join $sources] instead of scan_in\[$k\]"
      }
      break
    }
    if {$driver eq "NULL"} {
      error "chain $k: broken, net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[dict exists $::on_chain $inst]} {
      error "chain $k: [$inst getName] reached a second time"
    }
    if {[is_scan_flop $inst] && $pin eq "QN"} {
      dict set ::on_chain $inst $k
      incr inversions
      lappend elements [list flop $inst $inversions]
      set net [input_net $inst SI]
    } elseif {[is_lockup $inst] && $pin eq "Q"} {
      dict set ::on_chain $inst $k
      lappend elements [list lockup $inst $inversions]
      set net [input_net $inst D]
    } elseif {[is_buffer $inst]} {
      set net [input_net $inst A]
    } elseif {[is_inverter $inst]} {
      incr inversions
      set net [input_net $inst A]
    } else {
      error "chain $k: unexpected cell [$inst getName] ([master_of $inst]) drives net [$net getName]"
    }
    if {$net eq "NULL"} {
      error "chain $k: broken, [$inst getName] has an open input"
    }
  }
  return [list [lreverse $elements] $inversions]
}

proc check {} {
  global database chain_file list_file cell_file chains
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set ::on_chain {}

  set lines {}
  set chain_rows {}
  set cell_rows {}
  set total 0
  set longest 0
  for {set k 0} {$k < $chains} {incr k} {
    if {[catch {trace $block $k} result]} {
      fault $result
      continue
    }
    lassign $result elements inversions
    set flops 0
    set lockups {}
    set previous {}
    set waiting_lockup 0
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "lockup"} {
        if {$previous ne {} && [clock_root $inst] ne [clock_root $previous]} {
          fault "chain $k: lockup [$inst getName] is not clocked with the flop before it"
        }
        lappend lockups [$inst getName]
        set waiting_lockup 1
        continue
      }
      incr flops
      if {![from_scan_enable $inst]} {
        fault "chain $k: [$inst getName] does not take SE from scan_en"
      }
      if {$previous ne {} && [clock_root $inst] ne [clock_root $previous] && !$waiting_lockup} {
        fault "chain $k: [$previous getName] ([root_name [clock_root $previous]]) to [$inst getName]\
          ([root_name [clock_root $inst]]) without a lockup latch"
      }
      set previous $inst
      set waiting_lockup 0
    }
    if {$flops == 0} {
      fault "chain $k: no flop"
      continue
    }
    if {[first_stage $previous]} {
      fault "chain $k: ends on the synchronizer first stage [$previous getName]"
    }
    set longest [expr {max($longest, $flops)}]
    incr total $flops
    set lockup_text [expr {[llength $lockups] ? [join $lockups ,] : "-"}]
    lappend lines "chain $k flops $flops inversions $inversions invert [expr {$inversions % 2}] lockups $lockup_text"

    # hand-off lists: the clocks in shift order, and each element with the polarity on either side
    set clocks {}
    set position 0
    foreach element $elements {
      lassign $element kind inst to_out
      set clock [clock_name $inst]
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
      set place -
      set inverts 0
      if {$kind eq "flop"} {
        set place [incr position]
        set inverts 1
      }
      lappend cell_rows [format "%-5s %-8s %-6s %-7s %-9s %-10s %-7s %-28s %s" $k $place $kind $inverts \
        [expr {($inversions - $to_out) % 2}] [expr {$to_out % 2}] $clock [master_of $inst] \
        [string map {\\ {}} [$inst getName]]]
    }
    lappend chain_rows [format "%-5s %-12s %-13s %-6s %-9s %-20s %s" $k "scan_in\[$k\]" "scan_out\[$k\]" $flops \
      [expr {$inversions % 2}] [join $clocks ,] $lockup_text]
  }

  # every register is on a chain, except asynchronously reset flops, which have no scan twin
  set off_chain {}
  set lost {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
      continue
    }
    if {[dict exists $::on_chain $inst]} {
      continue
    }
    if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
      lappend off_chain "off_chain [$inst getName] [$master getName]"
    } else {
      lappend lost "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $lost]} {
    set more [expr {[llength $lost] > 5 ? ", ..." : ""}]
    fault "registers on no chain ([llength $lost]): [join [lrange $lost 0 4] {, }]$more"
  }

  if {$::faults} {
    return
  }
  set handle [open $chain_file w]
  puts $handle "chains $chains flops $total longest $longest"
  puts $handle [join [concat $lines $off_chain] "\n"]
  close $handle

  set source "# written by scripts/scan_chains.tcl from [file tail $database]"
  if {$list_file ne ""} {
    set handle [open $list_file w]
    puts $handle $source
    puts $handle "# the chains shift on clk_scan with test_mode and scan_en high. inverting is 1 where scan_out gives\
      the complement of the bit shifted in."
    puts $handle [format "%-5s %-12s %-13s %-6s %-9s %-20s %s" chain scan_in scan_out length inverting clocks lockups]
    puts $handle [join $chain_rows "\n"]
    foreach line $off_chain {
      puts $handle "# [string map {off_chain {not on a chain:}} $line]"
    }
    close $handle
  }
  if {$cell_file ne ""} {
    set handle [open $cell_file w]
    puts $handle $source
    puts $handle "# position counts scan flops from scan_in. invert_in is the parity of inversions from scan_in to the\
      value an element holds, invert_out from that value to scan_out."
    puts $handle [format "%-5s %-8s %-6s %-7s %-9s %-10s %-7s %-28s %s" \
      chain position kind inverts invert_in invert_out clock cell instance]
    puts $handle [join $cell_rows "\n"]
    close $handle
  }

  foreach line $lines {
    puts "scan chains: $line"
  }
  puts "scan chains: $total flops on $chains chains, longest $longest, [llength $off_chain] flops off the chains"
}

if {[catch check error]} {
  fault "check could not run: $error"
}
if {$faults} {
  file delete -force $chain_file $list_file $cell_file
  puts "scan chains: $faults faults"
  exit 1
}
puts "scan chains: passed, written to $chain_file"
