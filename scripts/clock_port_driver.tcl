set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set report $::env(DRIVER_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set ports {func clk_reg shift clk_scan}
if {$corner ni {SS TT FF} || ![dict exists $ports $mode]} {
  error "clock port driver: unknown corner $corner or mode $mode"
}
foreach input [list $results/6_final.odb $::env(VIEW_SPEF)] {
  if {![file exists $input]} {
    error "clock port driver: no $input"
  }
}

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
set ::clock_tree_built 1

# late arrival of the rising edge at each load of a clock port's net
proc load_arrivals {port} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    with_output_to_variable text {report_arrival $pin}
    if {![regexp "\\($port \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "clock port driver: no arrival of $port at [get_full_name $pin]"
    }
    lappend arrivals [get_full_name $pin] $late
  }
  if {![llength $arrivals]} {
    error "clock port driver: $port drives no input pin"
  }
  return $arrivals
}

# the measured register and scan arcs take these ports driven by BUFx4, as the block's own constraints do
foreach sdc [list $mode/mode $mode/clocks derates] {
  read_sdc constraints/$sdc.sdc
}
set port [dict get $ports $mode]
set bare [load_arrivals $port]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports $port]
set out [open $report a]
foreach {pin late} [load_arrivals $port] {
  puts $out [format "%s %s %s %s %.2f %.2f" $corner $mode $port $pin [dict get $bare $pin] $late]
}
close $out
puts "clock port driver: $corner $mode written"
