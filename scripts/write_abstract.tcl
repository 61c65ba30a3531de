set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$results/6_final.odb"}]
set lef_file $::env(VIEW_LEF)

if {![file exists $database]} {
  error "abstract: no database $database"
}
read_db $database

# every layer that the block wires is blocked over the whole outline, pins included as in the kit's sram
# views, so the top routes nothing across the block. pins and supply pins come out as the def has them.
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# the writer's comment lines give way to the name of this script
set input [open $lef_file.raw]
set output [open $lef_file w]
puts $output "# written by scripts/write_abstract.tcl from [file tail $database]"
while {[gets $input line] >= 0} {
  if {![string match "#*" $line]} {
    puts $output $line
  }
}
close $input
close $output
file delete $lef_file.raw
puts "abstract: written to $lef_file"
