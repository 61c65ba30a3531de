set platform $::env(FLOW_HOME)/platforms/asap7

# the router's own commands, kept with the tools
source [file join [file dirname [file dirname [file normalize [info script]]]] tools router_hooks.tcl]
set lib_dir $platform/lib/NLDM

# the slow corner for setup and hold and the fast one for hold, each with every threshold flavour
# that synthesis may use and the macros' views. the fakeram and fakeregfile views are typical only.
define_corners slow fast
foreach {corner tag pll_lib} [list slow SS $::env(PLL_LIB) fast FF $::env(PLL_LIB_FAST)] {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $pll_lib
}

# a speed grade's own settings; each script takes a setting that the file leaves out at the release's value
proc flow_setting {name default} {
  if {[info exists ::flow_settings($name)]} {
    return $::flow_settings($name)
  }
  return $default
}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# repairs add no slvt cells unless a grade's setting allows them, since the specification caps them
# at 32%, and none of the tiny or flop cells that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*}
if {![flow_setting slvt_repair 0]} {
  set_dont_use {*_ASAP7_75t_SL}
}

# wire parasitics; the platform leaves the two supply layers at zero resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# a stage's figures in ps: setup over both corners, hold at each
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $side path timed at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc write_timing {report} {
  set slow_hold [corner_slack slow min]
  set fast_hold [corner_slack fast min]
  puts $report "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $report "hold_wns_ps [format %.1f [expr {min($slow_hold, $fast_hold)}]]"
  puts $report "hold_slow_ps [format %.1f $slow_hold]"
  puts $report "hold_fast_ps [format %.1f $fast_hold]"
}
