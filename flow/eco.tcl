set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $results/5_route.odb
source $flow_dir/libraries.tcl
source $flow_dir/port_buffers.tcl

# the last hold misses, repaired on the routed database's wires as the open extractor gives them,
# which sign-off uses too. the router's own extraction gave the long trunk branches up to 8 ps less
# delay, and hold at the registers behind them up to 19 ps more slack than sign-off found. the margin
# covers the repair's new wires and the step to one corner a session.
proc read_route_parasitics {} {
  global results
  read_spef -corner slow $results/5_route.spef
  read_spef -corner fast $results/5_route.spef
}

# the constraints take their port budgets from a reference pin at the mean clock arrival, chosen when
# they are read. read before the wires, they choose it on cell delays alone; a layout may have them
# read after the wires, as sign-off reads them
if {[flow_setting eco_reference_on_wires 0]} {
  read_route_parasitics
  source $::env(POST_CTS_SDC)
} else {
  source $::env(POST_CTS_SDC)
  read_route_parasitics
}
report_parasitic_annotation
report_worst_slack -min

# a grade may balance the port taps again on these parasitics. sign-off holds the port registers to
# the mean arrival of all registers, and the tree step balanced them on estimates that read the long
# branches to the edges short. a port tap whose registers are later than the mean by more than half a
# delay buffer loses the last delay buffer ahead of it, which moves its forwarded clock with it.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow [sta::db_to_sta_pin $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return $late
}

proc tap_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master] && ![string match *_driver [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# a larger die's tree may take the buffers and inverters of the block clock in slvt, from the pll output
# down to the registers; each keeps its footprint and pins, so nothing moves or is routed again
if {[flow_setting clock_slvt 0]} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst u_pll] findITerm clk_out] getNet]]
  set seen {}
  set swapped 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|ICG)} $master] && [$inst getName] ne "u_clock_reset.u_clk_mux.u_mux"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      if {[regexp {^(BUF|INV|CKINV)} $master] && [regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} faster]} {
        set fast_cell [get_lib_cells */$faster]
        if {[llength $fast_cell]} {
          set kept [$inst isDoNotTouch]
          unset_dont_touch [$inst getName]
          replace_cell [get_cells [$inst getName]] [lindex $fast_cell 0]
          if {$kept} {
            set_dont_touch [$inst getName]
          }
          incr swapped
        }
      }
    }
  }
  puts "eco: $swapped buffers and inverters of the block clock made slvt"
}

if {[flow_setting port_tap_rebalance 0]} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set late [late_arrival [sta::sta_to_db_pin $pin]]
    if {$late ne ""} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  foreach side {west east north south} {
    set tap [$block findInst clk_tap_driver_port_$side]
    if {$tap eq "NULL"} {
      continue
    }
    set total 0.0
    set registers [tap_registers [[$tap findITerm Y] getNet]]
    foreach iterm $registers {
      set total [expr {$total + [late_arrival $iterm]}]
    }
    set excess [expr {$total / [llength $registers] - $mean}]
    puts [format "eco: port tap %s, %d registers %.1f ps after the mean of all registers, %.1f ps" $side \
      [llength $registers] $excess $mean]
    while {$excess > 10.0} {
      set input [$tap findITerm A]
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {![string match clk_delay_driver_port_* [$driver getName]]} {
        break
      }
      set removed [expr {[late_arrival [$driver findITerm Y]] - [late_arrival [$driver findITerm A]]}]
      set above [[$driver findITerm A] getNet]
      set below [$input getNet]
      set driver_name [$driver getName]
      unset_dont_touch $driver_name
      odb::dbInst_destroy $driver
      foreach load [$below getITerms] {
        set inst [$load getInst]
        set kept [$inst isDoNotTouch]
        unset_dont_touch [$inst getName]
        $load disconnect
        $load connect $above
        if {$kept} {
          set_dont_touch [$inst getName]
        }
      }
      $below setDoNotTouch 0
      odb::dbNet_destroy $below
      puts [format "eco: %s taken out ahead of %s, %.1f ps" $driver_name [$tap getName] $removed]
      set excess [expr {$excess - $removed}]
    }
  }
}

global_route -start_incremental

# a speed grade may take its last setup misses here, on the same parasitics. cells on the paths that end
# under the slvt margin take the slvt cell of the same size, which has the same footprint and pins, so
# nothing moves. clock gates keep theirs, since they stand in the clock tree too. the setup repair then
# works on what is left.
set slvt_margin [flow_setting slvt_swap_margin {}]
if {$slvt_margin ne ""} {
  set swapped {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $slvt_margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $swapped [get_full_name $cell]] || [string match ICG* $master] \
            || ![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      set fast_cell [get_lib_cells */$faster]
      if {[llength $fast_cell]} {
        replace_cell $cell [lindex $fast_cell 0]
        dict set swapped [get_full_name $cell] $master
      }
    }
  }
  puts "eco: [dict size $swapped] cells on paths under $slvt_margin ps made slvt"
  report_worst_slack -max
}
set setup_margin [flow_setting eco_setup_margin {}]
if {$setup_margin ne ""} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
}
# a layout whose port inputs fan out to clock-gate enables keeps the hold repair from taking the setup slack of
# those inputs, which it spent on padding the shared stem
proc eco_hold_repair {} {
  if {[flow_setting hold_keeps_setup 0]} {
    repair_timing -hold -hold_margin 10
  } else {
    repair_timing -hold -hold_margin 10 -allow_setup_violations
  }
}
eco_hold_repair

# only the nets that the repair touched are routed again; the stage's database, its timing on the router's
# extraction and its router violations are written after each round
proc eco_route_and_write {} {
  global results platform
  restore_port_buffers eco
  detailed_placement
  global_route -end_incremental
  set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
  set_thread_count 8
  detailed_route -output_drc $results/5_eco_drc.rpt -verbose 1 {*}$route_options
  set_thread_count 4
  check_placement -report_file_name $results/5_eco_check.txt

  write_db $results/5_eco.odb
  write_def $results/5_eco.def

  extract_for_timing $platform/rcx_patterns.rules
  set file [open $results/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set report [open $results/5_eco.txt w]
  write_timing $report
  puts $report "drc_violations $violations"
  close $report
}
eco_route_and_write

# the repair above times the nets that it adds or changes by estimate. release 3.0's register-port inputs in
# shift mode came out of its routing 0.9 ps short of hold at the slow corner, which sign-off found too, after the
# repair had seen them above its margin. a layout that misses hold on the router's extraction of the routed
# repair is repaired once more on that extraction, and the nets touched are routed again; one that meets hold
# here is left as it is.
set hold_round 0
while {min([corner_slack slow min], [corner_slack fast min]) < 0.0 && $hold_round < 2} {
  incr hold_round
  puts [format "eco: hold %.1f ps at the slow corner and %.1f ps at the fast one after routing, round %d" \
    [corner_slack slow min] [corner_slack fast min] $hold_round]
  global_route -start_incremental
  eco_hold_repair
  eco_route_and_write
}
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
