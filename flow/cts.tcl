set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)

read_db $results/3_place.odb
source $flow_dir/libraries.tcl
source $flow_dir/port_buffers.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# clock wires below the taps are estimated on m5
set_wire_rc -clock -layer M5

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# a buffer of the trunk, left where it is put and kept by every later step. its name must differ
# from its nets' names, or a parasitics file names both alike and the timer drops those nets.
proc trunk_buffer {name master_name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# test-clock muxes: the cells that clk_scan reaches, through its port buffer
set scan_clock_net [[$block findBTerm clk_scan] getNet]
set port_loads [$scan_clock_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_clock_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set pll_pin [$block findITerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set pll_net [$pll_pin getNet]
set clock_mux NULL
set other_roots {}
foreach iterm [$scan_clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set mux [$iterm getInst]
  set output_net [[$mux findITerm Y] getNet]
  if {[[$mux findITerm A1] getNet] eq $pll_net} {
    set clock_mux $mux
    set root_net $output_net
  } else {
    lappend other_roots $output_net
  }
}
if {$clock_mux eq "NULL"} {
  error "cts: no test-clock mux on the pll output"
}

# the mux goes against the pll's clock output, in the first row north of the keep-out
set keepout 5.0
set pll_box [[$pll_pin getInst] getBBox]
set pin_box [$pll_pin getBBox]
set keepout_top [expr {[um [$pll_box yMax]] + $keepout}]
set mux_row {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [um [$row_box yMin]]
  if {$row_y >= $keepout_top - 1e-6 && [$row_box xMin] <= [$pin_box xMin] && [$row_box xMax] >= [$pin_box xMax]} {
    if {$mux_row eq {} || $row_y < [um [[$mux_row getBBox] yMin]]} {
      set mux_row $row
    }
  }
}
set site_width [um [[$mux_row getSite] getWidth]]
set row_x0 [um [[$mux_row getBBox] xMin]]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set mux_width [um [[$clock_mux getMaster] getWidth]]
set mux_x [expr {$row_x0 + round(($pin_x - $mux_width / 2 - $row_x0) / $site_width) * $site_width}]
set mux_y [um [[$mux_row getBBox] yMin]]
$clock_mux setLocation [dbu $mux_x] [dbu $mux_y]
$clock_mux setPlacementStatus PLACED

# the other test-clock muxes, and the buffer ahead of clk_ref's, stand beside their clock pins. the
# reference then reaches the pll over its own short wire, and the tree builder buffers the way to the
# monitor.
set core [$block getCoreArea]
foreach net $other_roots {
  set mux [[driver_of $net] getInst]
  set moved [list $mux]
  set source_net [[$mux findITerm A1] getNet]
  if {![llength [$source_net getBTerms]]} {
    set buffer [[driver_of $source_net] getInst]
    lappend moved $buffer
    set source_net [[$buffer findITerm A] getNet]
  }
  lassign [centre_of [lindex [$source_net getBTerms] 0]] x y
  foreach inst $moved {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  }
}

# a load of the root net that starts a chain of buffers ending on output ports carries a forwarded
# clock: synthesis and the port buffers leave one or two buffers ahead of each port
proc forwarded_chain {iterm} {
  set chain {}
  set inst [$iterm getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      return $chain
    }
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
  }
  return {}
}

# sinks of the block clock, before any tree
set registers {}
set memory_pins {}
set port_chains {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set chain [forwarded_chain $iterm]
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins $iterm
  } elseif {[llength $chain]} {
    lappend port_chains $chain
  } else {
    lappend registers $iterm
  }
}
set forwarded_ports [$root_net getBTerms]
foreach chain $port_chains {
  lappend forwarded_ports {*}[[[[lindex $chain end] findITerm Y] getNet] getBTerms]
}
puts "cts: [llength $registers] register and gate clock pins, [llength $memory_pins] sram clock pins,\
  [llength $forwarded_ports] forwarded clock ports"
if {[llength $forwarded_ports] != 2} {
  error "cts: clk_west and clk_east not both found on the block clock"
}

# the srams and the forwarded clocks come off the net until the register tree stands
foreach iterm $memory_pins {
  $iterm disconnect
}
foreach chain $port_chains {
  foreach inst $chain {
    set inner [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$inner getBTerms]] && ![llength [$inner getITerms]]} {
      odb::dbNet_destroy $inner
    }
  }
}
foreach bterm [$root_net getBTerms] {
  $bterm disconnect
}

# regions: the north sram row, the middle band and the south sram row, each cut into west, centre
# and east thirds. one tap over a whole sram row left its two ends up to 90 ps behind the band.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set third [expr {([$core xMax] - [$core xMin]) / 3.0}]
set west_edge [expr {[$core xMin] + $third}]
set east_edge [expr {[$core xMin] + 2 * $third}]

# registers on port paths get taps of their own, on the side of the die that they face,
# so that their latency can be set to the mean of the clock apart from the regions' trees
set data_inputs {}
set data_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set port_pins [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
  [get_fanin -to $data_outputs -flat -startpoints_only]]
set port_registers {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
    dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}
puts "cts: [dict size $port_registers] registers on port paths"

proc side_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

# sectors of sector_size um, each inside one region; port registers have sectors of their own,
# in the region of their side's port tap
set sector_size 20.0
proc sector_of {inst} {
  global band_low band_high west_edge east_edge core sector_size port_registers
  lassign [centre_of $inst] x y
  set column [expr {int(($x - [$core xMin]) / [dbu $sector_size])}]
  set row [expr {int(($y - [$core yMin]) / [dbu $sector_size])}]
  if {[dict exists $port_registers [$inst getName]]} {
    return port_[side_of $x $y]_${column}_$row
  }
  if {$y >= $band_high} {
    set band north
  } elseif {$y < $band_low} {
    set band south
  } else {
    set band middle
  }
  if {$x < $west_edge} {
    set part west
  } elseif {$x < $east_edge} {
    set part centre
  } else {
    set part east
  }
  return ${band}_${part}_${column}_$row
}

proc region_of {sector} {
  return [join [lrange [split $sector _] 0 1] _]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# clock pins of each region, and the registers that they clock
set members {}
set clocked {}
proc add_member {region pin sinks} {
  global members clocked
  dict lappend members $region $pin
  dict lappend clocked $region {*}$sinks
}

# gates sized for the registers that they clock
proc gate_master {count} {
  foreach {most drive} {3 1 6 2 8 3} {
    if {$count <= $most} {
      return [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
    }
  }
  return [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}

proc by_x {a b} {
  lassign [centre_of [$a getInst]] ax ay
  lassign [centre_of [$b getInst]] bx by
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# a gate clocks the registers of the sector that holds most of them. where it clocks at least
# copy_least registers in another sector, a copy of the gate there takes them over, and the few
# left elsewhere join the nearest of these groups within join_reach um, or else start a group of
# their own (joined from afar, a largest gate drove nine registers 100 um apart at 61 ps of slew
# at the typical corner). a group of more than gate_most registers is cut into equal parts from
# west to east. so no gated branch crosses the die, each gate drives its registers without a tree
# of its own, and every gate stands in the middle of its registers.
set copy_least 8
set join_reach 30.0
set gate_most 10
set copies 0
foreach iterm $registers {
  set inst [$iterm getInst]
  if {![is_gate $inst]} {
    add_member [region_of [sector_of $inst]] $iterm [list $iterm]
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set by_sector {}
  foreach sink [$gated_net getITerms] {
    if {![$sink isOutputSignal]} {
      dict lappend by_sector [sector_of [$sink getInst]] $sink
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap {sector sinks} $by_sector {list $sector [llength $sinks]}]]
  set home [lindex $order 0 0]
  set groups [dict create $home [dict get $by_sector $home]]
  set left {}
  foreach entry [lrange $order 1 end] {
    lassign $entry sector count
    if {$count >= $copy_least || [string match port_* $sector]} {
      dict set groups $sector [dict get $by_sector $sector]
    } else {
      lappend left {*}[dict get $by_sector $sector]
    }
  }
  set centres [dict map {sector sinks} $groups {centroid $sinks}]
  foreach sink $left {
    lassign [centre_of [$sink getInst]] x y
    set nearest {}
    dict for {sector centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq {} || $distance < $best} {
        set nearest $sector
        set best $distance
      }
    }
    if {$best > [dbu $join_reach]} {
      set nearest [sector_of [$sink getInst]]
      dict set centres $nearest [list $x $y]
    }
    dict lappend groups $nearest $sink
  }
  set parts {}
  dict for {sector sinks} $groups {
    set count [expr {int(ceil([llength $sinks] / double($gate_most)))}]
    set sinks [lsort -command by_x $sinks]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set k 0} {$k < $count} {incr k} {
      lappend parts [list $sector [lrange $sinks [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
    }
  }
  set first 1
  foreach part $parts {
    lassign $part sector sinks
    if {$first} {
      set gate $inst
      set first 0
      $gate swapMaster [gate_master [llength $sinks]]
    } else {
      set gate [odb::dbInst_create $block [gate_master [llength $sinks]] "[$inst getName]_$copies"]
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && $pin_name ne "CLK" && [$pin getNet] ne "NULL"} {
          [$gate findITerm $pin_name] connect [$pin getNet]
        }
      }
      set copy_net [new_net "[$gated_net getName]_$copies"]
      [$gate findITerm GCLK] connect $copy_net
      incr copies
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    foreach sink $sinks {
      if {[$sink getNet] ne $gate_net} {
        $sink disconnect
        $sink connect $gate_net
      }
    }
    lassign [centroid $sinks] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    add_member [region_of $sector] [$gate findITerm CLK] $sinks
  }
}
puts "cts: $copies copies of clock gates"

# a region with few registers, such as the channels between the north srams, joins the middle band
# region of its third
set least_registers 100
foreach region [dict keys $members] {
  if {[string match port_* $region] || [string match middle_* $region]
      || [llength [dict get $clocked $region]] >= $least_registers} {
    continue
  }
  set into middle_[lindex [split $region _] 1]
  dict lappend members $into {*}[dict get $members $region]
  dict lappend clocked $into {*}[dict get $clocked $region]
  dict unset members $region
  dict unset clocked $region
}

# trunk: a driver beside the mux, north to the middle of the band, and there one driver for each
# region and port tap, whose wire runs to the tap at the centre of its registers. the trunk runs
# on m6 and m7, whose wires have about 40% less resistance than m5's.
set regions [lsort [dict keys $members]]
set trunk_net [new_net clk_trunk]
[$clock_mux findITerm Y] disconnect
[$clock_mux findITerm Y] connect $trunk_net
set split_net [new_net clk_split]
set trunk_cells {}
lappend trunk_cells [trunk_buffer clk_trunk_root BUFx24_ASAP7_75t_L $trunk_net $split_net \
  [expr {$mux_x + $mux_width}] $mux_y]
set split_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set split_y [um [expr {($band_low + $band_high) / 2}]]
set tap_nets {}
foreach region $regions {
  lassign [centroid [dict get $clocked $region]] x y
  set x [um $x]
  set y [um $y]
  set branch_net [new_net clk_branch_$region]
  set net [new_net clk_tap_$region]
  lappend trunk_cells [trunk_buffer clk_branch_driver_$region BUFx24_ASAP7_75t_L $split_net $branch_net \
    $split_x $split_y]
  lappend trunk_cells [trunk_buffer clk_tap_driver_$region BUFx16f_ASAP7_75t_L $branch_net $net $x $y]
  foreach iterm [dict get $members $region] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets $net
  puts [format "cts: tap %s at %.1f %.1f, %d clock pins, %d registers" $region $x $y \
    [llength [dict get $members $region]] [llength [dict get $clocked $region]]]
}
odb::dbNet_destroy $root_net
set trunk_nets [concat $trunk_net $split_net [lmap region $regions {$block findNet clk_branch_$region}]]
route_nets_on_layers M6-M7 [get_nets [lmap net $trunk_nets {$net getName}]]

# legal places for the mux and the trunk, which then stay
detailed_placement
foreach inst [concat $clock_mux $trunk_cells] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [concat [$clock_mux getName] [lmap inst $trunk_cells {$inst getName}]]

# the trunk's long wires at double width and spacing. the trees below get no such rule,
# since the many gated branches in the middle of the band would crowd the horizontal layers.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below the taps, and for clk_reg and clk_ref from their muxes, with edges at the slow corner
# that keep the clock pins within the specification's slew at the typical one. the gates drive
# their few registers themselves: listed, each gated net got a buffer of its own and the latest
# register came 50 ps later.
set tree_nets [concat $tap_nets $other_roots]
set tree_slew 60
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none {*}[tree_slew_options $tree_slew] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# a clock of ten registers or fewer may be left without a tree
foreach net $other_roots {
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [[[driver_of $net] getInst] getName]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name clk_root_buffer -net_name clk_root
    puts "cts: buffered the clock from $name"
  }
}

# a gate whose registers see a slow edge at the slow corner takes the next size
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set slew_aim $tree_slew
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction==output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    set slew 0.0
    foreach pin $loads {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    regexp {^(ICG[^_]+)_(.*)$} [get_property $gate ref_name] -> size flavour
    set next [lsearch -exact $gate_sizes $size]
    if {$slew > $slew_aim && $next >= 0 && $next < [llength $gate_sizes] - 1} {
      replace_cell $gate [lindex $gate_sizes [expr {$next + 1}]]_$flavour
      incr resized
    }
  }
  puts "cts: $resized gates one size up"
  if {!$resized} {
    break
  }
}

# leaf nets: those of tree buffers that reach register clock pins without a gate between
proc leaf_nets {net} {
  set found {}
  set has_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend found {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
      set has_registers 1
    }
  }
  if {$has_registers} {
    lappend found $net
  }
  return $found
}

proc nearest_leaf {leaves x y} {
  set best NULL
  set best_distance 0
  foreach net $leaves {
    lassign [centre_of [[driver_of $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set leaves {}
foreach net $tap_nets {
  lappend leaves {*}[leaf_nets $net]
}

# each sram gets a driver beside its clock pins, fed from the first level of the tree below the
# tap, above the nearest leaf. the memories then see the clock ahead of the registers around them:
# their views ask 50 ps of hold at every corner, which the write data missed at the fast one
# behind a clock as late as the registers'.
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set drivers 0
dict for {memory pins} $memories {
  lassign [centre_of [lindex $pins 0]] x y
  set parent [nearest_leaf $leaves $x $y]
  while {[lsearch -exact $tap_nets $parent] < 0} {
    set driver [[driver_of $parent] getInst]
    set above [[$driver findITerm A] getNet]
    if {![is_clock_buffer $driver] || [lsearch -exact $tap_nets $above] >= 0} {
      break
    }
    set parent $above
  }
  set name clk_sram_$drivers
  set net [new_net $name]
  set inst [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_driver]
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr drivers
}

# forwarded clocks: a driver beside each port, fed from the port tap of its edge, whose registers
# launch and capture the port paths. the neighbours' budgets count from the clock at the pin.
set forwarded_drivers {}
foreach bterm $forwarded_ports {
  lassign [centre_of $bterm] x y
  set core_x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  set tap_net [$block findNet clk_tap_port_$side]
  if {$tap_net eq "NULL"} {
    error "cts: no port tap on the $side edge for [$bterm getName]"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net [$bterm getName]]
    $bterm connect $port_net
  }
  set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "[$bterm getName]_driver"]
  [$inst findITerm A] connect $tap_net
  [$inst findITerm Y] connect $port_net
  $inst setLocation $core_x $y
  $inst setPlacementStatus PLACED
  dict set forwarded_drivers $inst port_$side
}
detailed_placement

# taps balanced at the slow corner: a region's tap whose registers see the clock earlier on average
# than those of the latest region as first built gets delay buffers between its branch and its
# driver, one a round, as long as its latest register stays under the latest of the tree as
# built, which bounds the insertion delay. the port taps aim at the mean of all registers, which
# sign-off holds the port registers to.
proc clock_arrival {iterm} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [timing_pin_of $iterm]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no arrival of clk at [[$iterm getInst] getName]"
  }
  return [expr {($early + $late) / 2}]
}

# mean and latest arrival of the block clock, midway between early and late, over at most 200
# of the pins
proc sample_arrival {iterms} {
  set step [expr {max(1, [llength $iterms] / 200)}]
  set sum 0.0
  set latest 0.0
  set count 0
  for {set k 0} {$k < [llength $iterms]} {incr k $step} {
    set arrival [clock_arrival [lindex $iterms $k]]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  return [list [expr {$sum / $count}] $latest]
}

set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_step 20.0
set delay_cells {}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set means {}
  set ends {}
  set total 0.0
  set count 0
  foreach region $regions {
    set sinks [dict get $clocked $region]
    lassign [sample_arrival $sinks] mean end
    dict set means $region $mean
    dict set ends $region $end
    set total [expr {$total + $mean * [llength $sinks]}]
    incr count [llength $sinks]
  }
  if {!$round} {
    set latest [tcl::mathfunc::max {*}[lmap region $regions {
      expr {[string match port_* $region] ? [continue] : [dict get $means $region]}}]]
    set ceiling [tcl::mathfunc::max {*}[dict values $ends]]
  }
  set overall [expr {$total / $count}]
  set added 0
  foreach region $regions {
    set aim [expr {[string match port_* $region] ? $overall : $latest}]
    if {$aim - [dict get $means $region] < $delay_step / 2
        || [dict get $ends $region] + $delay_step > $ceiling} {
      continue
    }
    set tap [$block findInst clk_tap_driver_$region]
    set input [$tap findITerm A]
    set above [$input getNet]
    set net [new_net clk_delay_${region}_$round]
    set inst [odb::dbInst_create $block $delay_master clk_delay_driver_${region}_$round]
    [$inst findITerm A] connect $above
    [$inst findITerm Y] connect $net
    unset_dont_touch [$tap getName]
    $input disconnect
    $input connect $net
    set_dont_touch [$tap getName]
    $inst setLocation {*}[$tap getLocation]
    $inst setPlacementStatus PLACED
    lappend delay_cells $inst
    incr added
  }
  puts [format "cts: round %d, latest tap %.1f ps, mean %.1f ps, ceiling %.1f ps, %d delay buffers" $round $latest \
    $overall $ceiling $added]
  if {!$added} {
    break
  }
}
foreach region $regions {
  puts [format "cts: tap %s, mean arrival %.1f ps" $region [dict get $means $region]]
}
detailed_placement
foreach inst $delay_cells {
  $inst setPlacementStatus FIRM
}
if {[llength $delay_cells]} {
  set_dont_touch [lmap inst $delay_cells {$inst getName}]
}

# forwarded clocks balanced by hand, because the two-corner session of the flow mixes the corners in
# a generated clock's latency and cannot judge them. each driver takes delay buffers ahead of it, one
# a round, until the clock at its pin is within half a step of the mean arrival of its edge's port
# registers at the slow corner. a driver that comes out later than that moves above the tap driver.
set forwarded_cells {}
dict for {driver region} $forwarded_drivers {
  set aim [dict get $means $region]
  set output [$driver findITerm Y]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrival [clock_arrival $output]
    if {$round == 0 && $arrival - $aim > $delay_step / 2} {
      set input [$driver findITerm A]
      set tap [[driver_of [$input getNet]] getInst]
      $input disconnect
      $input connect [[$tap findITerm A] getNet]
      continue
    }
    if {$aim - $arrival < $delay_step / 2} {
      break
    }
    set input [$driver findITerm A]
    set above [$input getNet]
    set net [new_net clk_delay_[$driver getName]_$round]
    set inst [odb::dbInst_create $block $delay_master clk_delay_buffer_[$driver getName]_$round]
    [$inst findITerm A] connect $above
    [$inst findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    lappend forwarded_cells $inst
    incr added
  }
  lappend forwarded_cells $driver
  puts [format "cts: %s at %.1f ps, its port registers' mean %.1f ps, %d delay buffers" [$driver getName] \
    $arrival $aim $added]
}
detailed_placement
foreach inst $forwarded_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $forwarded_cells {$inst getName}]

# the tree as built, before timing repair
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew -clock clk
report_clock_skew -clock {clk_reg clk_ref}

# constraints as for a built tree, then setup repair, which the slow corner decides, and hold
# repair at both corners, with a margin for the step from estimated to extracted wires. hold repair
# that has to keep every setup slack stopped after a few hundred cells, once making room for them
# cost setup slack, and left the input registers 70 ps short, so it may take setup slack here and
# setup is repaired again after it.
source $::env(POST_CTS_SDC)
estimate_parasitics -placement

# in shift mode clk_scan reaches the clk_reg and clk_ref trees through their muxes' test inputs, without
# the trunk and the taps, so their registers clock about 200 ps ahead of the main tree's. that skew would
# have hold repair pad the paths out of those domains, the outputs that they drive among them, against the
# functional budgets of the same paths. delay buffers on the two test inputs, which carry clk_scan alone,
# bring each small tree to the main tree's mean arrival in shift mode.
proc mean_scan_arrivals {} {
  set_case_analysis 0 [get_ports test_mode]
  set domains {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1} {
      dict lappend domains [lindex $clocks 0] $pin
    }
  }
  set_case_analysis 1 [get_ports test_mode]
  set means {}
  dict for {domain pins} $domains {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set means $domain [expr {$total / [llength $pins]}]
  }
  unset_case_analysis [get_ports test_mode]
  return $means
}
set scan_delay_cell BUFx2_ASAP7_75t_L
set scan_delay_step 20.0
foreach net $other_roots {
  set mux [[driver_of $net] getInst]
  set test_input [get_pins [$mux getName]/B1]
  set domain [lsearch -inline -not [lmap clock [get_property [get_pins [$mux getName]/Y] clocks] {get_name $clock}] clk_scan]
  for {set added 0} {$added < 20} {incr added} {
    set means [mean_scan_arrivals]
    set behind [expr {[dict get $means clk] - [dict get $means $domain]}]
    if {$behind < $scan_delay_step / 2} {
      break
    }
    insert_buffer -buffer_cell $scan_delay_cell -load_pins $test_input \
      -buffer_name clk_scan_delay_$domain -net_name clk_scan_delay_$domain
    estimate_parasitics -placement
  }
  puts [format "cts: %s in shift mode, %d delay buffers, %.1f ps behind clk's mean arrival" $domain $added $behind]
}

repair_timing -setup
repair_timing -hold -hold_margin 15 -allow_setup_violations
repair_timing -setup
restore_port_buffers cts
detailed_placement
check_placement -report_file_name $results/4_cts_check.txt

write_db $results/4_cts.odb
write_def $results/4_cts.def

estimate_parasitics -placement
set report [open $results/4_cts.txt w]
write_timing $report
close $report
report_clock_latency
report_clock_skew -clock clk
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
