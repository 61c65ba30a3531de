# detailed routing of an ECO on a routed database. The route is bounded in passes. Where markers are left, the
# wires of the nets that they name, and of the signal nets of the cells within 5 um of them, are taken off and
# routed again from their guides with another seed of the router, up to three times, and what is still left is
# mended on the routed wires. Returns the count of markers left. Beside the lower SRAM row's top corners, taking
# off only the named nets and those within 2 um left 2 markers; 5 um and a new seed left none.
proc route_eco {report} {
  set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
  set_thread_count 8
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30 {*}$route_options
  set violations [marker_count $report]
  for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    set nets [marker_nets $report 5.0]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route eco: $violations markers left, the wires of [llength $nets] nets taken off and routed again"
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 30 -or_seed [expr {$round + 1}] {*}$route_options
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

# the routed signal nets that a report's markers name, and those of the cells within reach um of a marker
proc marker_nets {report reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set found [dict create]
  foreach name [regexp -all -inline {net:\S+} $text] {
    dict set found [string range $name 4 end] 1
  }
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {($x0 - $reach) * $units}] [expr {($y0 - $reach) * $units}] \
      [expr {($x1 + $reach) * $units}] [expr {($y1 + $reach) * $units}]]
  }
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set found [$net getName] 1
          }
        }
        break
      }
    }
  }
  set nets {}
  foreach name [dict keys $found] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
