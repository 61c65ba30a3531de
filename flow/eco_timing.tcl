set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)

# the ECO layout's own figures on the open extractor's parasitics, which sign-off uses too
read_db $results/6_final.odb
source $flow_dir/libraries.tcl
# the constraints are read as the layout's eco stage read them, before or after the wires
proc read_final_parasitics {} {
  global results
  read_spef -corner slow $results/6_final.spef
  read_spef -corner fast $results/6_final.spef
}
if {[flow_setting eco_reference_on_wires 0]} {
  read_final_parasitics
  source $::env(POST_CTS_SDC)
} else {
  source $::env(POST_CTS_SDC)
  read_final_parasitics
}
report_parasitic_annotation
set report [open $results/6_final_extracted.txt w]
write_timing $report
close $report
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
