set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# one corner to a session: with several loaded, a written model takes the slow corner's delays
set tags {SS slow TT typical FF fast}
if {![dict exists $tags $corner]} {
  error "block model: unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "block model: unknown mode $mode"
}
foreach input [list $results/6_final.odb $::env(VIEW_SPEF)] {
  if {![file exists $input]} {
    error "block model: no $input"
  }
}
file mkdir $out
source [file join [file dirname [file dirname [file normalize [info script]]]] tools router_hooks.tcl]

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty views/ring_pll_[string tolower $corner].lib
read_db $results/6_final.odb
read_spef $::env(VIEW_SPEF)

# clocks, case analysis, crossings and derates of the mode. the port budgets, drivers and loads stay
# out, because the model must not count the neighbours' cells into its arcs
set ::clock_tree_built 1
set model_sdc(func) {func/mode func/clocks func/crossings derates}
set model_sdc(shift) {shift/mode shift/clocks derates}
foreach sdc $model_sdc($mode) {
  read_sdc constraints/$sdc.sdc
}
write_timing_model -library_name stirling_vse -cell_name stirling_vse $out/model_${mode}_$corner.lib
puts "block model: $mode model at $corner written"

# early and late arrival of a port's rising edge, or of a clock at the register that its budgets count from
source /opt/signoff/sdc.tcl
proc rise_arrival {pin clock} {
  with_output_to_variable arrival {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late]} {
    error "block model: no arrival of $clock at [get_full_name $pin] in: $arrival"
  }
  return [list $early $late]
}
proc reference_arrival {clock} {
  set options [at_mean_arrival $clock]
  set at [lsearch $options -reference_pin]
  if {$at < 0} {
    error "block model: no reference register for $clock"
  }
  return [rise_arrival [lindex $options $at+1] $clock]
}


# zero budgets and no uncertainty on the measured ports, against their clock at the pin
proc zero_budgets {measured_ports} {
  set_clock_uncertainty 0 [all_clocks]
  set_load 4 [get_ports clk_west]
  set_load 8 [get_ports clk_east]
  set inputs {}
  set outputs {}
  foreach {clock register_clock direction names} $measured_ports {
    set ports [get_ports $names]
    if {$direction eq "input"} {
      set_input_delay -clock $clock 0 $ports
      lappend inputs {*}$ports
    } else {
      set_output_delay -clock $clock 0 $ports
      lappend outputs {*}$ports
    }
  }
  return [list $inputs $outputs]
}

# worst slack from or to the registers of a clock, one data edge
proc edge_slack {port register_clock direction edge side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -${edge}_from $port -to [get_clocks $register_clock] -path_delay $side -sort_by_slack]
  } else {
    set paths [find_timing_paths -from [get_clocks $register_clock] -${edge}_to $port -path_delay $side -sort_by_slack]
  }
  if {![llength $paths]} {
    error "block model: no $side path for [get_full_name $port] $edge"
  }
  return [get_property [lindex $paths 0] slack]
}

# each port's checks over the input slew and its delays and slews over the output load
proc write_arcs {table measured_ports inputs outputs} {
  set transitions {5 10 20 40 80 160}
  puts $table "# input_transitions $transitions"
  foreach transition $transitions {
    set_input_transition $transition $inputs
    foreach {clock register_clock direction names} $measured_ports {
      if {$direction ne "input"} {
        continue
      }
      set period [get_property [get_clocks $register_clock] period]
      foreach port [get_ports $names] {
        set values {}
        foreach edge {rise fall} {
          lappend values [expr {$period - [edge_slack $port $register_clock input $edge max]}]
        }
        foreach edge {rise fall} {
          lappend values [expr {-[edge_slack $port $register_clock input $edge min]}]
        }
        puts $table [format "input %s %s %g %.2f %.2f %.2f %.2f" [get_full_name $port] $clock $transition {*}$values]
      }
    }
  }
  set loads {1 2 4 8 16 32}
  puts $table "# output_loads $loads"
  foreach load $loads {
    set_load $load $outputs
    foreach {clock register_clock direction names} $measured_ports {
      if {$direction ne "output"} {
        continue
      }
      set period [get_property [get_clocks $register_clock] period]
      foreach port [get_ports $names] {
        set values {}
        foreach edge {rise fall} {
          lappend values [expr {$period - [edge_slack $port $register_clock output $edge max]}]
        }
        foreach edge {rise fall} {
          lappend values [edge_slack $port $register_clock output $edge min]
        }
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
          lappend values [get_property $port $property]
        }
        puts $table [format "output %s %s %g %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" [get_full_name $port] $clock $load {*}$values]
      }
    }
  }
}

# shift mode: every port that the tester drives or samples, against clk_scan at its pin
# the model's own arcs against clk_scan were seen up to 20 ps off the block's timing, so they are measured
# here as the functional ports are below, with clk_scan driven as the block's own constraints drive it
if {$mode eq "shift"} {
  set measured_ports {
    clk_scan clk_scan input {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*] dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*]
      dn_rx_data[*] path_lost[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}
    clk_scan clk_scan output {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] dn_rx_credit
      dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] reg_ack reg_error reg_rdata[*] scan_out[*]}
  }
  lassign [zero_budgets $measured_ports] inputs outputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_scan]
  set table [open $out/shift_arcs_$corner.txt w]
  write_arcs $table $measured_ports $inputs $outputs
  puts $table [format "reference clk_scan %.2f %.2f" {*}[reference_arrival clk_scan]]
  close $table
  puts "block model: shift arcs at $corner written"
  exit
}

# stream, path-loss and register ports
# the neighbours time the streams and the path loss against the forwarded clock at its pin, which the
# model above cannot relate to since the block clock starts inside the PLL. each port's check or delay
# is measured against clk_west or clk_east with zero budgets and no uncertainty, so that the top, with
# the forwarded clock at the pin as its reference, sees the same slack as the block does here. the
# forwarded clocks carry the loads that the specification gives them. the register port is measured
# the same way against clk_reg at its pin, driven as the block's own constraints drive it, because
# the model's own register-port arcs were seen to be up to 28 ps short of the block's timing.
set measured_ports {
  clk_west clk input {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*]}
  clk_west clk output {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*]}
  clk_east clk input {dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*] path_lost[*]}
  clk_east clk output {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*]}
  clk_reg clk_reg input {reg_req reg_write reg_addr[*] reg_wdata[*]}
  clk_reg clk_reg output {reg_ack reg_error reg_rdata[*]}
}
lassign [zero_budgets $measured_ports] inputs outputs

# clk_reg at the PLL enable register, whose paths to the stream outputs the crossing bound covers, taken
# before the register port gets its driver because the model's arcs from clk_reg are written without one
set paths [find_timing_paths -from [get_clocks clk_reg] -to [get_clocks {clk_west clk_east}] -sort_by_slack]
if {![llength $paths]} {
  error "block model: no path from clk_reg to the forwarded clocks"
}
set register [get_full_name [get_cells -of_objects [get_property [lindex $paths 0] startpoint]]]
set enable_arrival [format "arrival enable %.2f %.2f %s" {*}[rise_arrival [get_pins $register/CLK] clk_reg] $register]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk_reg]

set table [open $out/stream_arcs_$corner.txt w]
write_arcs $table $measured_ports $inputs $outputs

# forwarded clocks at their pins: slew, and early and late arrival of the rising edge from the PLL output
foreach port {clk_west clk_east} {
  set pin [get_ports $port]
  puts $table [format "clock %s %.2f %.2f %.2f %.2f" $port \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] {*}[rise_arrival $pin $port]]
}
puts $table [format "reference clk_reg %.2f %.2f" {*}[reference_arrival clk_reg]]

puts $table $enable_arrival
close $table
puts "block model: stream arcs at $corner written"
