set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$results/6_final.odb"}]
set limit_ps 380.0
if {![info exists ::env(PLL_LIB)]} {
  set ::env(PLL_LIB) views/ring_pll_ss.lib
}
if {![info exists ::env(PLL_LIB_FAST)]} {
  set ::env(PLL_LIB_FAST) views/ring_pll_ff.lib
}
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS $text"
  }
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc check {} {
  global database flow_dir constraints limit_ps
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  source $flow_dir/libraries.tcl

  # functional mode with the tree built. the flow's libraries hold the slow and the fast corner, and
  # the latest arrival is the slow corner's. the limit applies with the late derate of on-chip
  # variation, and the tree's own delay without it is printed beside.
  set ::clock_tree_built 1
  foreach name {mode clocks ports scan crossings} {
    read_sdc $constraints/func/$name.sdc
  }

  set block [ord::get_db_block]
  if {[routed $block]} {
    extract_for_timing $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # every clock pin of a register or a memory that the block clock reaches, from the pll output
  set source [get_property [get_clocks clk] sources]
  if {[llength $source] != 1 || [get_full_name $source] ne "u_pll/clk_out"} {
    error "clk is not defined on the pll output"
  }
  set sinks {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -hierarchical * -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input && is_clock==1"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set arrivals {}
  set memories 0
  foreach pin [dict values $sinks] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set memory [get_property [get_cells -of_objects $pin] is_memory]
    if {[llength $clocks] == 0 || ($memory && [lsearch -exact $clocks clk] < 0)} {
      miss "no block clock at [get_full_name $pin]"
      continue
    }
    if {[lsearch -exact $clocks clk] < 0} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || $rise eq "INF" || ![string is double $rise]} {
      miss "no arrival at [get_full_name $pin]"
      continue
    }
    if {$memory} {
      incr memories
    }
    lappend arrivals [list [get_full_name $pin] $rise $pin]
  }
  if {[llength $arrivals] == 0} {
    error "no clock pin reached by clk"
  }
  if {$memories == 0} {
    error "no sram clock pin reached by clk"
  }

  set plain {}
  foreach entry $arrivals {
    dict set plain [lindex $entry 0] [lindex $entry 1]
  }
  read_sdc $constraints/derates.sdc
  set derated {}
  foreach entry $arrivals {
    lassign $entry name rise pin
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || ![string is double $late] || $late < $rise} {
      miss "no derated arrival at $name"
      continue
    }
    lappend derated [list $name $late]
  }
  if {[llength $derated] != [llength $arrivals]} {
    return
  }

  set sorted [lsort -real -index 1 $derated]
  set latest [lindex $sorted end 1]
  set plain_values [dict values $plain]
  set plain_latest [tcl::mathfunc::max {*}$plain_values]
  puts "insertion: $parasitics, [llength $arrivals] clock pins, $memories of them on srams"
  puts [format "insertion: without derate min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    [tcl::mathfunc::min {*}$plain_values] [expr {[tcl::mathop::+ {*}$plain_values] / [llength $plain_values]}] \
    $plain_latest [expr {$plain_latest - [tcl::mathfunc::min {*}$plain_values]}]]
  puts [format "insertion: with the late derate max %.1f ps, limit %.0f ps" $latest $limit_ps]
  foreach entry [lrange [lreverse $sorted] 0 4] {
    puts [format "insertion: %.1f ps derated, %.1f ps without, at %s" [lindex $entry 1] \
      [dict get $plain [lindex $entry 0]] [lindex $entry 0]]
  }
  set over 0
  foreach entry $derated {
    if {[lindex $entry 1] > $limit_ps} {
      incr over
    }
  }
  if {$over} {
    miss "$over clock pins over $limit_ps ps with the late derate, the latest at [format %.1f $latest] ps"
  }
}

if {[catch check error]} {
  puts "MISS check could not run: $error"
  exit 1
}
if {$misses} {
  puts "insertion_delay: $misses misses"
  exit 1
}
puts "insertion_delay: passed"
