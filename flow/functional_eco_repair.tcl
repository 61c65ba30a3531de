set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# a round of repair reads one stage and its extraction and writes the next
set from $::env(ECO_REPAIR_FROM)
set to $::env(ECO_REPAIR_TO)
read_db $results/$from.odb
source $flow_dir/libraries.tcl
source $flow_dir/eco_route.tcl
source $::env(POST_CTS_SDC)

# setup and hold of the patched layout on the open extractor's parasitics, which sign-off uses too, and
# not on the router's own extraction. the hold margin is the release's.
read_spef -corner slow $results/$from.spef
read_spef -corner fast $results/$from.spef
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

set block [ord::get_db_block]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# In the first round the copied logic misses by hundreds of ps, and its few hundred cells make area cheap
# against slack. The second round only closes the margin, at the repair's own price, which in a trial
# at the low price put 903 buffers on 19 endpoints. The setup margin covers the step from this
# extraction to the one after the repair's own routing.
global_route -start_incremental
repair_design
if {$from eq "1_patched"} {
  repair_area_price 20
}
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 10 -allow_setup_violations

# cells that the repair left as they were stay where they are; new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

set violations [route_eco $results/${to}_drc.rpt]
check_placement -report_file_name $results/${to}_check.txt

write_db $results/$to.odb
write_def $results/$to.def
puts "functional eco repair: drc_violations $violations"

extract_for_timing $platform/rcx_patterns.rules
set report [open $results/$to.txt w]
write_timing $report
puts $report "drc_violations $violations"
close $report
report_wns
report_tns
report_worst_slack -min
