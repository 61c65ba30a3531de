set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $results/5_route.odb
source $flow_dir/libraries.tcl
source $::env(POST_CTS_SDC)

# the last hold misses, repaired on the routed database's wires as the open extractor gives them,
# which sign-off uses too. the router's own extraction gave the long trunk branches up to 8 ps less
# delay, and hold at the registers behind them up to 19 ps more slack than sign-off found. the margin
# covers the repair's new wires and the step to one corner a session.
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef
report_parasitic_annotation
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
global_route -end_incremental

# only the nets that the repair touched are routed again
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
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
