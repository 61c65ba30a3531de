set out [lindex $argv 0]
set vts [lrange $argv 1 end]
if {$out eq ""} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR \[VT ..\]"
}
if {![llength $vts]} {
  set vts {LVT RVT}
}
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner only: setup is closed at SS, hold is left to the layout
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set lib [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    read_liberty $lib
  }
}

# macros last, since the first library sets the units
read_liberty $nldm/fakeram7_256x32.lib
read_liberty $nldm/fakeregfile_128x64.lib
read_liberty views/ring_pll_ss.lib

# layers and cell sizes for the wire estimate, with the platform's extracted wire values
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef [glob $lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_*.lef]
}
read_lef $lef/fakeram7_256x32.lef
read_lef $lef/fakeregfile_128x64.lef
read_lef views/ring_pll.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# cells that the layout can't use, and registers with no scan twin
# the weak xp and x1p sizes follow the platform's list, and scan flops come in only at the scan swap
# DFFASRHQNx1 stays, because the reset synchronizers need an asynchronous clear and are kept off the chains
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# registers keep their names and polarity for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n rst_reg_n}

# rtl, package first
set sources [list rtl/vse_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_rtl -top stirling_vse {*}$sources
link_design stirling_vse

# kit cells placed by name (clock gates and clock muxes) stay as written, enabled or not
set placed [get_cells -hierarchical * -filter "ref_name =~ *_ASAP7_75t_*"]
puts "cells placed by name: [llength $placed]"
set_dont_touch $placed

# functional mode
foreach sdc {constraints/func/mode.sdc constraints/func/clocks.sdc constraints/func/ports.sdc constraints/func/streams.sdc constraints/func/scan.sdc constraints/func/crossings.sdc constraints/derates.sdc} {
  read_sdc -read_dir /opt/signoff $sdc
}

# port budgets count from the forwarded clocks, which the tree balances to the registers, or from the
# registers' mean clock arrival, so the tree's latency is not charged to the port paths
set_clock_latency 0 [all_clocks]

# synthesis aims 5% past the sign-off derate, to leave room for what placement and routing lose
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -stages $out/stages

# netlist and reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 20 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt
write_netlist $out/1_synth.v
