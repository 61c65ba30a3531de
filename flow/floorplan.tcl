set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(PLL_LEF)
source $flow_dir/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design stirling_vse

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_of {master_name unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.62
set row_height 0.27
set site_width 0.054
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# die 2:1, a whole number of rows. the outline was sized for the starting utilization from the
# synthesized area and taps, and is frozen with the rtl at 507 rows, 282.42 x 141.21 um; a derivative's
# settings give its own count. the utilization is measured after tapcell.
set rows [flow_setting rows 507]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {2 * $die_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# pll on the south edge, a third of the way from the west corner. Its rows are cut back
# to the keep-out while the srams are still unplaced, so no tap lands in the keep-out and
# the srams keep the narrow halo that tapcell gives them below.
set pll [$block findInst u_pll]
set pll_size 40.0
set keepout 5.0
set pll_x [snap_near [expr {$die_width / 3.0 - $pll_size / 2}] 1.728]
place_macro -macro_name u_pll -location [list $pll_x $core_y0] -orientation R0 -exact
$pll setPlacementStatus FIRM
suppress_message TAP 32
cut_rows -halo_width_x $keepout -halo_width_y $keepout
unsuppress_message TAP 32
set keepout_box [list [expr {$pll_x - $keepout}] $core_y0 \
  [expr {$pll_x + $pll_size + $keepout}] [expr {$core_y0 + $pll_size + $keepout}]]
create_blockage -region $keepout_box

# sram rows; every sram has its pins on its west edge, so pairs stand back to back
# (R0 then MY) with a pin channel on each outer side
set pair_gap 10.0
set end_gap 5.0
set least_gap 6.0
set pin_halo 4.0

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

# x span of a master's signal pins on m4, from its west edge as placed in R0
proc pin_span {master} {
  set x0 {}
  set x1 {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
          lappend x0 [um [$shape xMin]]
          lappend x1 [um [$shape xMax]]
        }
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
}

# distance from the middle of a pin column to the nearest m5 track
proc track_gap {x0 x1} {
  global m5_origin m5_step
  set offset [expr {fmod(($x0 + $x1) / 2 - $m5_origin, $m5_step)}]
  if {$offset < 0} {
    set offset [expr {$offset + $m5_step}]
  }
  return [expr {min($offset, $m5_step - $offset)}]
}

# a pair moves east by less than one m5 pitch, so that both pin columns stand between m5 tracks.
# with a track through a column, the router dropped vias onto neighbouring pins of the register
# files, 144 nm apart, that the spacing rules could not hold.
set m5_layer [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5_layer] getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [um $m5_origin]
set m5_step [um $m5_step]
proc place_pair {left right x y} {
  global m5_step
  set width [width_of $left]
  lassign [pin_span [$left getMaster]] pin_x0 pin_x1
  set best {}
  for {set shift 0.0} {$shift < $m5_step} {set shift [expr {$shift + 0.001}]} {
    set left_x [expr {$x + $shift}]
    set right_x [expr {$left_x + $width}]
    set gap [expr {min([track_gap [expr {$left_x + $pin_x0}] [expr {$left_x + $pin_x1}]], \
      [track_gap [expr {$right_x + $width - $pin_x1}] [expr {$right_x + $width - $pin_x0}]])}]
    if {$best eq {} || $gap > [lindex $best 1] + 1e-9} {
      set best [list $shift $gap]
    }
  }
  lassign $best shift gap
  if {$gap <= ($pin_x1 - $pin_x0) / 2} {
    error "floorplan: no place for [$left getName] with its pins between m5 tracks"
  }
  set x [expr {round(($x + $shift) * 1000) / 1000.0}]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width}] $y] \
    -orientation MY -exact
}

proc check_gap {gap least what} {
  if {$gap < $least} {
    error "floorplan: $what leaves [format %.1f $gap] um pin channels, under $least"
  }
}

# north row: configuration banks in pairs, centred over the configuration engine
set config_banks [macros_of fakeram7_256x32 u_config_engine]
set pairs [expr {[llength $config_banks] / 2}]
set pair_width [expr {2 * [width_of [lindex $config_banks 0]]}]
set gap [expr {min($pair_gap, ($core_x1 - $core_x0 - 2 * $end_gap - $pairs * $pair_width) / ($pairs - 1))}]
check_gap $gap $least_gap "the north row"
set span [expr {$pairs * $pair_width + ($pairs - 1) * $gap}]
set x [snap_near [expr {($core_x0 + $core_x1 - $span) / 2}] $site_width]
set bank_height [um [[[lindex $config_banks 0] getMaster] getHeight]]
set north_y [snap_down [expr {$core_y1 - $bank_height}] 0.048]
foreach {left right} $config_banks {
  place_pair $left $right $x $north_y
  set x [snap_near [expr {$x + $pair_width + $gap}] $site_width]
}

# south row, west to east: downstream buffers at the west inputs, the pll,
# then the remap banks and the upstream buffers at the east inputs
set down_buffers [macros_of fakeregfile_128x64 u_dn_buffer]
set down_buffer_x [flow_setting down_buffer_x [expr {$core_x0 + $end_gap}]]
place_pair {*}$down_buffers [snap_near $down_buffer_x $site_width] $core_y0

set east_rams [concat [macros_of fakeram7_256x32 u_id_remap] [macros_of fakeregfile_128x64 u_up_buffer]]
set pairs [expr {[llength $east_rams] / 2}]
set pair_width [expr {2 * [width_of [lindex $east_rams 0]]}]
set up_buffer_x [flow_setting up_buffer_x {}]
if {$up_buffer_x eq {}} {
  set room [expr {$core_x1 - $end_gap - [lindex $keepout_box 2]}]
  set gap [expr {min($pair_gap, ($room - $pairs * $pair_width) / $pairs)}]
  check_gap $gap $least_gap "the south row east of the keep-out"
  set x [expr {$core_x1 - $end_gap - $pairs * $pair_width - ($pairs - 1) * $gap}]
} else {
  # the up buffers' pair stands where the setting puts it, and the remap banks close up to its west
  check_gap [expr {$core_x1 - $up_buffer_x - $pair_width}] $end_gap "the up buffers' pair at the east end"
  set room [expr {$up_buffer_x - [lindex $keepout_box 2]}]
  set gap [expr {min($pair_gap, ($room - ($pairs - 1) * $pair_width) / $pairs)}]
  check_gap $gap $least_gap "the south row east of the keep-out"
  set x [expr {$up_buffer_x - ($pairs - 1) * ($pair_width + $gap)}]
}
foreach {left right} $east_rams {
  place_pair $left $right [snap_near $x $site_width] $core_y0
  set x [expr {$x + $pair_width + $gap}]
}

# pin channels: soft halos on the pin edge, which turn with the macro
foreach inst [concat $config_banks $down_buffers $east_rams] {
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo [list $pin_halo 0 0 0]
}
block_halo_channels

# pins, fixed where the handed-off abstract has them. The pin table is written from that abstract
# by scripts/pin_table.py, so a netlist change cannot move a pin that the top has connected.
# The power grid makes the supply pins.
set table_file [open $::env(PIN_TABLE)]
set table_lines [split [string trim [read $table_file]] "\n"]
close $table_file
if {[lindex $table_lines 1] ne "name,layer,edge,x0,y0,x1,y1"} {
  error "floorplan: $::env(PIN_TABLE) has no pin table header"
}
set die [$block getDieArea]
set edge_lines [dict create west [$die xMin] east [$die xMax] north [$die yMax] south [$die yMin]]
set table_pins {}
foreach line [lrange $table_lines 2 end] {
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    error "floorplan: unreadable pin table row '$line'"
  }
  lassign $fields name layer_name edge x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: pin $name of the pin table is not a port of the netlist"
  }
  if {[dict exists $table_pins $name]} {
    error "floorplan: pin $name has two rows in the pin table"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "floorplan: pin $name on $layer_name, which is no routing layer"
  }
  set on [dict create west $x0 east $x1 north $y1 south $y0]
  if {![dict exists $edge_lines $edge] || [dict get $on $edge] != [dict get $edge_lines $edge]} {
    error "floorplan: pin $name at ($x0 $y0 $x1 $y1) is not on the $edge edge of the die"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  # firm is the database's name for the DEF's FIXED
  $bpin setPlacementStatus FIRM
  dict set table_pins $name 1
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $table_pins [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a row in the pin table ([llength $unplaced]): [join [lrange $unplaced 0 9] {, }]"
}
puts "floorplan: [dict size $table_pins] signal pins fixed from $::env(PIN_TABLE)"

# taps, with rows cut around every macro
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1 -halo_width_y 1

set taps 0
set tap_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    incr taps
    set tap_total [expr {$tap_total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set achieved [expr {100.0 * ($cell_area + $macro_area + $tap_total) / $core_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %d taps %.1f um2" \
  $cell_area $macro_area $taps $tap_total]
puts [format "floorplan: starting utilization %.2f%% (target %.0f%%)" $achieved [expr {100 * $utilization}]]

source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

set report [open $results/2_floorplan.txt w]
puts $report [format "utilization_pct %.3f" $achieved]
puts $report [format "utilization_target_pct %.1f" [expr {100 * $utilization}]]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "pll_keepout_um %.3f %.3f %.3f %.3f" {*}$keepout_box]
puts $report [format "cell_area_um2 %.3f" $cell_area]

# m9 strap centres, where the bump feed points go
foreach net_name {VDD VSS VDD_PLL VSS_PLL} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend centres [format "%.3f" [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]]
      }
    }
  }
  puts $report "m9_${net_name}_x_um [lsort -real -unique $centres]"
}
close $report

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
