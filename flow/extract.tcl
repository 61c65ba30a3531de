set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# the open tools' database is older than the router's, so the layout comes in by its def
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $results/$::env(EXTRACT_STAGE).def

# the technology lef gives the cuts no resistance: take the platform's, in kilo-ohms there
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $line -> cut kilo_ohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(EXTRACT_STAGE).spef
