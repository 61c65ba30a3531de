set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $results/5_eco.odb
source $flow_dir/libraries.tcl
source $::env(POST_CTS_SDC)

# fill every gap in the rows with plain fillers of each threshold flavour. decap cells put in
# after routing can break the spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -report_file_name $results/6_final_check.txt

# every supply pin on a net, and each supply reaching its cells
set block [ord::get_db_block]
foreach net_name {VDD VSS VDD_PLL VSS_PLL} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    error "finish: supply $net_name reaches no cell"
  }
}
set empty 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr empty
    }
  }
}
if {$empty} {
  error "finish: $empty supply pins without a net"
}

# the database and the def are written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def

extract_for_timing $platform/rcx_patterns.rules
set report [open $results/6_final.txt w]
write_timing $report
close $report
report_wns
report_tns
report_worst_slack -min
