set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set misses 0

proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {[$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $net
}

proc samples_other_domain {flop} {
  set domain [clock_root [$flop findITerm CLK]]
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
    if {$depth < 4} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# cut layer and cut count of a via shape
proc via_cuts {shape} {
  set via [$shape getBlockVia]
  if {$via eq "NULL"} {
    set via [$shape getTechVia]
  }
  set layer {}
  set cuts 0
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {[$box_layer getType] eq "CUT"} {
      set layer [$box_layer getName]
      incr cuts
    }
  }
  return [list $layer $cuts]
}

# scan successors of a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc check {} {
  global results flow_dir

  # figures of the floorplan stage
  set figures {}
  set report [open $results/2_floorplan.txt]
  foreach line [split [read $report] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\w+) (.+)$} $line -> key value]} {
      error "unreadable line in 2_floorplan.txt: $line"
    }
    dict set figures $key $value
  }
  close $report

  read_db $results/3_place.odb
  set block [ord::get_db_block]
  set die [box_of $block]
  set die_width [lindex $die 2]
  set die_height [lindex $die 3]
  set core [$block getCoreArea]

  # utilization at the floorplan: the specification's 62%
  set utilization [dict get $figures utilization_pct]
  set target [dict get $figures utilization_target_pct]
  if {$target != 62.0} {
    miss "flow sets a starting utilization of $target%, not 62%"
  } elseif {abs($utilization - 62.0) > 0.5} {
    miss "starting utilization $utilization%, not within 0.5 of 62%"
  } else {
    pass "starting utilization $utilization%"
  }
  if {abs($die_width - 2 * $die_height) > 10} {
    miss "die [um $die_width] x [um $die_height] um is not 2:1"
  } else {
    pass "die [um $die_width] x [um $die_height] um"
  }

  # pll and its keep-out
  set plls {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ring_pll"} {
      lappend plls $inst
    } elseif {[$master isBlock]} {
      dict lappend macros [$master getName] $inst
    }
  }
  if {[llength $plls] != 1} {
    error "[llength $plls] ring_pll instances"
  }
  set pll [lindex $plls 0]
  lassign [box_of $pll] px0 py0 px1 py1
  set keepout [list [expr {$px0 - 5000}] [expr {$py0 - 5000}] [expr {$px1 + 5000}] [expr {$py1 + 5000}]]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [box_of $inst] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    miss "[llength $intruders] cells within 5 um of the pll, first [lindex $intruders 0]"
  } else {
    pass "no cell within 5 um of the pll"
  }
  set low_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {[regexp {^M[1-6]$} $layer] && [overlaps [box_of $shape] [list $px0 $py0 $px1 $py1]]} {
          incr low_shapes
        }
      }
    }
  }
  if {$low_shapes} {
    miss "$low_shapes supply shapes on M1 to M6 over the pll"
  } else {
    pass "no supply shape on M1 to M6 over the pll"
  }

  # m7 holds supply only as the pads of the m8 to m5 stacks, which are via shapes
  set m7_wires 0
  set stacks 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq "M7"} {
            incr m7_wires
          }
        } elseif {[lindex [via_cuts $shape] 0] eq "V6"} {
          incr stacks
        }
      }
    }
  }
  if {$m7_wires || !$stacks} {
    miss "$m7_wires supply wires on M7, $stacks stacks from M8 down to M5"
  } else {
    pass "no supply wire on M7, $stacks stacks from M8 down to M5"
  }
  if {$py0 != [$core yMin] || [$pll getOrient] ne "R0"} {
    miss "pll not on the south core edge in R0"
  } elseif {abs(($px0 + $px1) / 2.0 - $die_width / 3.0) > 1000} {
    miss "pll centre [um [expr {($px0 + $px1) / 2}]] um, not a third of the die width"
  } else {
    pass "pll on the south edge at a third of the width"
  }

  # pins by edge and layer
  set groups {
    west {M4 M6} {up_* clk_west}
    east {M4 M6} {dn_* clk_east}
    north {M5 M7} {reg_* path_lost* rst_* test_mode scan_* clk_reg clk_scan}
    south {M5} {clk_ref}
  }
  set pin_misses 0
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    set name [$bterm getName]
    set edge {}
    foreach {side layers patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
          set allowed $layers
        }
      }
    }
    if {$edge eq {}} {
      miss "port $name belongs to no pin group"
      incr pin_misses
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      miss "port $name has [llength $bpins] pins"
      incr pin_misses
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [box_of $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
    set on [dict create west [expr {$x0 == 0}] east [expr {$x1 == $die_width}] \
      north [expr {$y1 == $die_height}] south [expr {$y0 == 0}]]
    set centre [expr {($y0 + $y1) / 2.0}]
    set middle [expr {$centre >= $die_height / 3.0 && $centre <= 2.0 * $die_height / 3.0}]
    if {![dict get $on $edge] || [lsearch $allowed $layer] < 0} {
      miss "port $name at ([um $x0], [um $y0]) on $layer, not on the $edge edge on $allowed"
      incr pin_misses
    } elseif {$edge in {west east} && !$middle} {
      miss "port $name at ([um $x0], [um $y0]), outside the middle third of the $edge edge"
      incr pin_misses
    }
    if {$name eq "clk_ref" && ($x1 > [lindex $keepout 0] || $x1 < [lindex $keepout 0] - 10000)} {
      miss "clk_ref is not just west of the pll keep-out"
      incr pin_misses
    }
    incr pins
  }
  if {!$pin_misses} {
    pass "$pins signal pins on their edges and layers"
  }

  # sram rows and orientation
  set core_y0 [$core yMin]
  set core_y1 [$core yMax]
  proc under {insts unit} {
    set found {}
    foreach inst $insts {
      if {[regexp "^${unit}\[./\]" [$inst getName]]} {
        lappend found $inst
      }
    }
    return $found
  }
  # one configuration bank for every two bridges, as the top's parameter sets
  if {[info exists ::env(TOP_RTL)]} {
    set top_rtl $::env(TOP_RTL)
  } else {
    set top_rtl [file join [file dirname [file normalize $::env(FLOW_DIR)]] rtl stirling_vse.sv]
  }
  set rtl_file [open $top_rtl]
  set rtl_text [read $rtl_file]
  close $rtl_file
  if {![regexp {parameter\s+int\s+BRIDGES\s*=\s*(\d+)} $rtl_text -> bridges]} {
    error "check_floorplan: no BRIDGES parameter in $top_rtl"
  }
  set rams [dict get $macros fakeram7_256x32]
  set files [dict get $macros fakeregfile_128x64]
  set rows [dict create \
    config [list north [under $rams u_config_engine] [expr {$bridges / 2}]] \
    remap [list south [under $rams u_id_remap] 8] \
    down [list south [under $files u_dn_buffer] 2] \
    up [list south [under $files u_up_buffer] 2]]
  set macro_misses 0
  dict for {group entry} $rows {
    lassign $entry row insts count
    if {[llength $insts] != $count} {
      miss "$group: [llength $insts] macros, expected $count"
      incr macro_misses
    }
    set lefts {}
    set rights {}
    foreach inst $insts {
      lassign [box_of $inst] x0 y0 x1 y1
      set status [$inst getPlacementStatus]
      if {$status ni {FIRM FIXED LOCKED}} {
        miss "[$inst getName] is $status, not fixed"
        incr macro_misses
      }
      if {($row eq "north" && $core_y1 - $y1 > 48) || ($row eq "south" && $y0 != $core_y0)} {
        miss "[$inst getName] is not in the $row row"
        incr macro_misses
      }
      switch [$inst getOrient] {
        R0 { dict set lefts $x1 $inst }
        MY { dict set rights $x0 $inst }
        default {
          miss "[$inst getName] in [$inst getOrient]"
          incr macro_misses
        }
      }
    }
    dict for {edge inst} $lefts {
      if {![dict exists $rights $edge]} {
        miss "[$inst getName] has no MY partner back to back"
        incr macro_misses
      }
    }
    if {[dict size $lefts] != [dict size $rights]} {
      miss "$group: [dict size $lefts] R0 and [dict size $rights] MY"
      incr macro_misses
    }
  }
  set east_of_pll 1
  foreach inst [concat [under $rams u_id_remap] [under $files u_up_buffer]] {
    if {[lindex [box_of $inst] 0] < [lindex $keepout 2]} {
      set east_of_pll 0
    }
  }
  foreach inst [under $files u_dn_buffer] {
    if {[lindex [box_of $inst] 2] > [lindex $keepout 0]} {
      set east_of_pll 0
    }
  }
  set remap_east 0
  foreach inst [under $rams u_id_remap] {
    set remap_east [expr {max($remap_east, [lindex [box_of $inst] 2])}]
  }
  foreach inst [under $files u_up_buffer] {
    if {[lindex [box_of $inst] 0] < $remap_east} {
      set east_of_pll 0
    }
  }
  if {!$east_of_pll} {
    miss "south row is not downstream buffers, pll, remap banks, upstream buffers from west to east"
    incr macro_misses
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach inst [concat $plls $rams $files] {
    lassign [box_of $inst] x0 y0
    if {$x0 % $grid || $y0 % $grid} {
      miss "[$inst getName] is off the manufacturing grid"
      incr macro_misses
    }
  }
  if {!$macro_misses} {
    pass "macro rows, order, back-to-back pairs and grid"
  }

  # pll supply: via arrays of at least 16 cuts from its m7 pins up to m9
  foreach net_name {VDD_PLL VSS_PLL} {
    set arrays {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      miss "no $net_name net"
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        lassign [via_cuts $shape] cut cuts
        if {![dict exists $arrays $cut] || $cuts < [dict get $arrays $cut]} {
          dict set arrays $cut $cuts
        }
      }
    }
    if {![dict exists $arrays V7] || ![dict exists $arrays V8]} {
      miss "$net_name lacks V7 or V8 arrays ($arrays)"
    } elseif {[dict get $arrays V7] < 16 || [dict get $arrays V8] < 16} {
      miss "$net_name via arrays as small as [dict get $arrays V7] (V7) and [dict get $arrays V8] (V8) cuts"
    } else {
      pass "$net_name via arrays of at least [dict get $arrays V7] (V7) and [dict get $arrays V8] (V8) cuts"
    }
  }

  # signal layers
  set top [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set settings 0
  foreach script [glob $flow_dir/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
      if {[regexp {set_routing_layers.*-signal\s+(M\d)-(M\d)} $line -> low high]} {
        incr settings
        if {$high ne "M7" || $low ni {M1 M2 M3}} {
          miss "[file tail $script] routes signals on $low to $high"
        }
      }
    }
    close $file
  }
  if {$settings == 0 || $top ne "M7"} {
    miss "signal layers end on $top, not M7 ($settings settings found)"
  } else {
    pass "signals on M1 to M7"
  }

  # scan chains
  set scan_flops {}
  set non_scan {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      dict set scan_flops $inst 0
    } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|DLL)} $name]} {
      lappend non_scan "[$inst getName] ($name)"
    }
  }
  foreach flop $non_scan {
    puts "     non-scan flop $flop"
    if {![string match *DFFASRHQN* $flop]} {
      miss "non-scan flop without an asynchronous reset: $flop"
    }
  }
  set chains 0
  set chain_misses 0
  for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set domain {}
    set last {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        miss "chain $k breaks after $length flops ([llength $loads] successors)"
        incr chain_misses
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$k\]"} {
          miss "chain $k ends on [$object getName]"
          incr chain_misses
        }
        if {$last ne {} && [samples_other_domain $last]} {
          miss "chain $k ends on a synchronizer's first stage [$last getName]"
          incr chain_misses
        }
        break
      }
      set root [clock_root [$object findITerm CLK]]
      if {$kind eq "flop"} {
        if {![dict exists $scan_flops $object] || [dict get $scan_flops $object]} {
          miss "chain $k passes [$object getName] twice"
          incr chain_misses
          break
        }
        dict set scan_flops $object 1
        if {$domain ne {} && $root ne $domain} {
          miss "chain $k goes from [$domain getName] to [$root getName] without a lockup latch"
          incr chain_misses
        }
        incr length
        set last $object
        set domain $root
        set net [[$object findITerm QN] getNet]
      } else {
        if {$root ne $domain} {
          miss "lockup latch [$object getName] is not on the launching clock"
          incr chain_misses
        }
        set domain {}
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        miss "chain $k stops at an open output after $length flops"
        incr chain_misses
        break
      }
    }
    incr chains
    puts "     chain $k: $length flops"
  }
  set outside 0
  dict for {flop used} $scan_flops {
    if {!$used} {
      incr outside
    }
  }
  if {$chains != 16} {
    miss "$chains scan chains, not 16"
  } elseif {$outside} {
    miss "$outside scan flops on no chain"
  } elseif {!$chain_misses} {
    pass "16 scan chains hold all [dict size $scan_flops] scan flops"
  }
}

if {[catch check error]} {
  puts "MISS check could not run: $error"
  exit 1
}
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: passed"
