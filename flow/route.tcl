set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $results/4_cts.odb
source $flow_dir/libraries.tcl
source $flow_dir/port_buffers.tcl
source $::env(POST_CTS_SDC)

# signals on m2 to m7, and the clock trunk from the mux to the taps on m6 and m7
set_routing_layers -signal M2-M7
route_nets_on_layers M6-M7 [get_nets {clk_trunk clk_split clk_branch_*}]

# the register files' pins stand 144 nm apart on m4. with the nearest m5 tracks beside the pins,
# as the floorplan places them, the router still dropped v4 vias there that the spacing rules to
# the next pins can't hold (69 violations). an m5 obstruction over such a dense column keeps the
# pins' exits on m4, whose tracks run through every pin.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set dense_pitch 200
set column_margin 30
set end_margin 200
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set on_m4 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
          set on_m4 1
        }
      }
    }
    if {$on_m4} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set boxes [lsort -integer -index 1 $boxes]
  set pitch [expr {[lindex $boxes 1 1] - [lindex $boxes 0 1]}]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set pitch [expr {min($pitch, [lindex $upper 1] - [lindex $lower 1])}]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  if {$pitch < $dense_pitch} {
    puts "route: m5 obstruction over the pins of [$inst getName]"
    set y0 [expr {[lindex $boxes 0 1] - $end_margin}]
    set y1 [expr {[lindex $boxes end 3] + $end_margin}]
    odb::dbObstruction_create $block $m5 [expr {$x0 - $column_margin}] $y0 [expr {$x1 + $column_margin}] $y1
  }
}

# capacity held back on each layer, from the congestion maps of the global routes. traffic runs
# east to west, so the horizontal layers (m2, m4, m6) fill first and keep nothing back, and the
# spots above the pll and at the corners of the remap banks took the last tracks of m2 and m3.
set_global_routing_layer_adjustment M2 0.00
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 [flow_setting m7_adjustment 0.10]

global_route -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# timing repair on the global routes, in the order and with the hold margin of the tree's stage,
# then a fresh global route around the new cells
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15 -allow_setup_violations
repair_timing -setup

# hold repair leaves the clock gates' enables, whose checks end at no register. an enable that misses
# the margin at either corner gets buffers ahead of it, one at a time.
set gate_margin 20
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"] {
  for {set added 0} {$added < 4} {incr added} {
    set worst 1e9
    foreach corner {slow fast} {
      set paths [find_timing_paths -to $pin -path_delay min -corner $corner]
      if {[llength $paths]} {
        set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
      }
    }
    if {$worst >= $gate_margin} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name gate_hold -net_name gate_hold
  }
}
restore_port_buffers route
detailed_placement

# the router writes its congestion report only where gcells overflow, but it also writes the markers
# that an earlier global route left in the database, so those go first
set congestion $results/5_route_congestion.rpt
file delete -force $congestion
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
global_route -congestion_report_file $congestion -verbose
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type: .*congestion} [read $file]]
  close $file
}
estimate_parasitics -global_routing
set report [open $results/5_global.txt w]
write_timing $report
puts $report "overflow_gcells $overflow"
close $report

# detailed routing starts only from a global route without overflow
if {$overflow > 0} {
  error "route: $overflow gcells over capacity after global routing, see 5_route_congestion.rpt"
}

# the kit's technology has no antenna rules, and no diode cell, so any violation is bridged
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed routing at eight threads
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
set_thread_count 8
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1 {*}$route_options
set_thread_count 4
check_placement -report_file_name $results/5_route_check.txt

write_db $results/5_route.odb
write_def $results/5_route.def

# timing on the extracted wires
extract_for_timing $platform/rcx_patterns.rules
set file [open $results/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set report [open $results/5_route.txt w]
write_timing $report
puts $report "antenna_violations $antennas"
puts $report "drc_violations $violations"
close $report
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
