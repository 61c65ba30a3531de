set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ECO_START_DB)
source $flow_dir/libraries.tcl
source $flow_dir/eco_route.tcl
source $::env(POST_CTS_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# the start database's cells and places, to count what the ECO moves
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [$inst getLocation]
}

# fillers come back in the finishing stage
remove_fillers
global_route -start_incremental

# the patch names cells and nets as the netlist writes them; the database keeps the brackets of a
# cell's escaped name escaped, and those of a port's bus bits plain
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  return $net
}

# the patch, in its order: nets, cells, connections, removals
set touched [dict create]
set added {}
set is_added [dict create]
set removed 0
set patch [open $::env(ECO_PATCH)]
set line_number 0
foreach line [split [read $patch] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[find_net [lindex $words 1]] ne "NULL"} {
        error "patch line $line_number: net [lindex $words 1] exists"
      }
      odb::dbNet_create $block [db_name [lindex $words 1]]
    }
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [find_inst $name] ne "NULL"} {
        error "patch line $line_number: no master $master_name, or $name exists"
      }
      set name [db_name $name]
      odb::dbInst_create $block $master $name
      lappend added $name
      dict set is_added $name 1
    }
    connect {
      lassign $words - name pin net_name
      set inst [find_inst $name]
      set net [find_net $net_name]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "patch line $line_number: no $name/$pin or no net $net_name"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    disconnect {
      lassign $words - name pin
      set inst [find_inst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "patch line $line_number: no $name/$pin"
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "patch line $line_number: no cell [lindex $words 1]"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "patch line $line_number: cannot read '$line'"
    }
  }
}
close $patch

# nets that the removals left without pins
set emptied 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
    incr emptied
  }
}
puts "functional eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched, $emptied emptied"

# each new flop becomes its scan twin, as in the floorplan stage
set new_flops {}
foreach name $added {
  set inst [$block findInst $name]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend new_flops $name
}

# new cells start at the mean place of the placed cells that they connect, repeated so that cells
# joined only to other new cells follow them
proc connected_places {inst fanout_limit} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend places [$other_inst getLocation]
      }
    }
  }
  return $places
}

# nets of many pins count only for cells that have no other
set unplaced $added
for {set round 0} {$round < 16 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set places [connected_places $inst [expr {$round < 8 ? 40 : 100000}]]
    if {![llength $places]} {
      lappend waiting $name
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "functional eco: no place found for [llength $unplaced] cells, such as [lindex $unplaced 0]"
}

# scan: the new flops, nearest first, go into the chain behind the start flop on the same clock leaf
# net that is nearest to them, where that flop's output drives exactly one scan input
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_successor {flop} {
  set found {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

set clusters [dict create]
foreach name $new_flops {
  set flop [$block findInst $name]
  dict lappend clusters [[$flop findITerm CLK] getNet] $name
}
set stitched 0
dict for {clock_net names} $clusters {
  set centre {0 0}
  foreach name $names {
    set place [[$block findInst $name] getLocation]
    set centre [list [expr {[lindex $centre 0] + [lindex $place 0] / [llength $names]}] \
      [expr {[lindex $centre 1] + [lindex $place 1] / [llength $names]}]]
  }
  set anchor NULL
  set best 1e18
  foreach iterm [$clock_net getITerms] {
    set flop [$iterm getInst]
    if {[dict exists $is_added [$flop getName]] || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    if {[llength [chain_successor $flop]] != 1} {
      continue
    }
    set length [distance [$flop getLocation] $centre]
    if {$length < $best} {
      set best $length
      set anchor $flop
    }
  }
  if {$anchor eq "NULL"} {
    error "functional eco: no chain flop on clock net [$clock_net getName] to stitch behind"
  }
  set successor [chain_successor $anchor]
  set previous $anchor
  set left $names
  while {[llength $left]} {
    set best 1e18
    set next {}
    foreach name $left {
      set length [distance [[$block findInst $name] getLocation] [$previous getLocation]]
      if {$length < $best} {
        set best $length
        set next $name
      }
    }
    set left [lsearch -all -inline -not -exact $left $next]
    set flop [$block findInst $next]
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    dict set touched [[[$previous findITerm QN] getNet] getName] 1
    set previous $flop
    incr stitched
  }
  set old_net [$successor getNet]
  $successor disconnect
  $successor connect [[$previous findITerm QN] getNet]
  dict set touched [$old_net getName] 1
  dict set touched [[[$previous findITerm QN] getNet] getName] 1
  puts "functional eco: [llength $names] flops stitched behind [$anchor getName], before [[$successor getInst] getName]"
}

# only the new cells move, into the free sites nearest to them; start cells stay locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -report_file_name $results/1_patched_check.txt

# the nets whose pins changed lose their wires and are routed again
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set violations [route_eco $results/1_patched_drc.rpt]

# start cells moved, for the record
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "functional eco: $stitched flops stitched, $moved start cells moved, [dict size $touched] nets routed again"

write_db $results/1_patched.odb
write_def $results/1_patched.def

# the router's own figures of the patched layout, for the flow check
set antennas [check_antennas]
extract_for_timing $platform/rcx_patterns.rules
set report [open $results/1_patched.txt w]
write_timing $report
puts $report "antenna_violations $antennas"
puts $report "drc_violations $violations"
puts $report "cells_moved $moved"
close $report
