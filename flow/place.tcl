set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb
source $flow_dir/libraries.tcl
read_sdc $::env(SDC_FILE)

# signals on m2 to m7, m1 being the cells' own; m8 and m9 carry supplies only
set_routing_layers -signal M2-M7

# global placement, then scan chains by where the flops landed
global_placement -timing_driven -routability_driven -density 0.70
source $flow_dir/scan_stitch.tcl

# a buffer between every switching port and its logic
buffer_ports -inputs -outputs

# buffer_ports leaves clock ports alone. clk_scan gets one buffer ahead of its three test-clock muxes,
# and clk_ref one ahead of its mux, while the pll's reference pin stays on the bare port net.
set reference_loads {}
foreach pin [get_pins -of_objects [get_nets clk_ref] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne "u_pll"} {
    lappend reference_loads $pin
  }
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $reference_loads -buffer_name clk_ref_buffer -net_name clk_ref_mux
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk_scan -buffer_name clk_scan_buffer -net_name clk_scan_muxes

# repair and legalize
estimate_parasitics -placement
repair_tie_fanout -separation 1.0
repair_design
detailed_placement
improve_placement
check_placement -report_file_name $results/3_place_check.txt

write_db $results/3_place.odb
write_def $results/3_place.def

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
set report [open $results/3_place.txt w]
puts $report "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.1f [sta::total_negative_slack -max]]"
close $report
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
