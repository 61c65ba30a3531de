set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$results/6_final.odb"}]
set limit_ps 380.0
if {![info exists ::env(PLL_LIB)]} {
  set ::env(PLL_LIB) views/ring_pll_ss.lib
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

  # functional mode at the slow corner with the tree built. the derates of on-chip variation are
  # left out, since the insertion delay is the tree's own, and the late arrivals with them are
  # printed after.
  set ::clock_tree_built 1
  foreach name {mode clocks ports scan crossings} {
    read_sdc $constraints/func/$name.sdc
  }

  set block [ord::get_db_block]
  if {[routed $block]} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -for_timing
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

  set sorted [lsort -real -index 1 $arrivals]
  set earliest [lindex $sorted 0 1]
  set latest [lindex $sorted end 1]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  puts "insertion: $parasitics, [llength $arrivals] clock pins, $memories of them on srams"
  puts [format "insertion: min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps, limit %.0f ps" \
    $earliest [expr {$sum / [llength $arrivals]}] $latest [expr {$latest - $earliest}] $limit_ps]
  foreach entry [lrange [lreverse $sorted] 0 4] {
    puts [format "insertion: %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
  }
  set over 0
  foreach entry $arrivals {
    if {[lindex $entry 1] > $limit_ps} {
      incr over
    }
  }
  if {$over} {
    miss "$over clock pins over $limit_ps ps, the latest at [format %.1f $latest] ps"
  }

  read_sdc $constraints/derates.sdc
  set derated 0.0
  foreach entry $arrivals {
    set derated [expr {max($derated, [get_property [lindex $entry 2] arrival_max_rise])}]
  }
  puts [format "insertion: latest with the late derate %.1f ps" $derated]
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
