set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$results/6_final.odb"}]
set corner $::env(PORT_CORNER)
set report_file $::env(PORT_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

# the stream and path-loss budgets count from the forwarded clocks at their pins, which only a
# session with one corner loaded times right, so each corner gets a session of its own
if {![file exists $database]} {
  error "port timing: no database $database"
}
set tags {SS slow TT typical FF fast}
if {![dict exists $tags $corner]} {
  error "port timing: unknown corner $corner"
}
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
read_db $database
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
} else {
  extract_for_timing $platform/rcx_patterns.rules
}

# the mode as sign-off reads it, functional unless PORT_MODE names shift
set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]
set mode_sdc(func) {mode clocks ports streams scan crossings}
set mode_sdc(shift) {mode clocks ports}
if {![info exists mode_sdc($mode)]} {
  error "port timing: unknown mode $mode"
}
set ::clock_tree_built 1
foreach sdc $mode_sdc($mode) {
  read_sdc constraints/$mode/$sdc.sdc
}
read_sdc constraints/derates.sdc

# worst setup and hold slack of each port group, in ps
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]
if {$mode eq "shift"} {
  set port_groups [dict merge $port_groups $shift_port_groups]
}
set report [open $report_file w]
set misses 0
dict for {group names} $port_groups {
  set ports [get_ports $names]
  foreach {side check} {max setup min hold} {
    # in shift mode the reset pins reach the outputs under their own bound alone, which the timing view
    # leaves to the top, so only clocked paths count there
    if {[string match *_in $group]} {
      set paths [find_timing_paths -from $ports -path_delay $side -sort_by_slack]
    } elseif {$mode eq "shift"} {
      set paths [find_timing_paths -from [all_clocks] -to $ports -path_delay $side -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -sort_by_slack]
    }
    if {![llength $paths]} {
      error "port timing: no $check path for $group at $corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%s %s %s %.1f %s" $corner $group $check $slack $end]
    if {$slack < 0} {
      incr misses
    }
  }
}

# the forwarded clocks and the mean arrival at the registers
if {$mode eq "shift"} {
  close $report
  puts "port timing $corner $mode: $misses groups with negative slack"
  exit [expr {$misses > 0}]
}
foreach port {clk_west clk_east} {
  with_output_to_variable arrival {report_arrival [get_ports $port]}
  puts $report "$corner $port [string trim [string map {\n { }} $arrival]]"
}
puts $report [format "%s clk_mean %.1f" $corner [mean_clock_arrival clk]]
close $report
puts "port timing $corner: $misses groups with negative slack"
if {$misses} {
  exit 1
}
