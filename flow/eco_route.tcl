# detailed routing of an ECO on a routed database. The route is bounded in passes. Where markers are left, the
# wires of the nets that they name are taken off and those nets are routed again from their guides, up to twice,
# and what is still left is mended on the routed wires. Returns the count of markers left.
proc route_eco {report} {
  set block [ord::get_db_block]
  set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
  set_thread_count 8
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30 {*}$route_options
  set violations [marker_count $report]
  for {set round 0} {$violations > 0 && $round < 2} {incr round} {
    set file [open $report]
    set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    foreach name $nets {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route eco: $violations markers left, the wires of [llength $nets] nets taken off and routed again"
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 20 {*}$route_options
    set violations [marker_count $report]
  }
  if {$violations > 0} {
    set violations [mend_route_markers]
  }
  set_thread_count 4
  puts "route eco: $violations markers left"
  return $violations
}

proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
