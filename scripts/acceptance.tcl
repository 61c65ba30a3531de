set corner $::env(ACCEPT_CORNER)
set abstract $::env(ACCEPT_LEF)
set liberty $::env(ACCEPT_LIB)
set sdc_file $::env(ACCEPT_SDC)
set report_file $::env(ACCEPT_REPORT)
set top_file tests/acceptance_top.v
set environment_file tests/acceptance_env.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set technology $platform/lef/asap7_tech_1x_201209.lef

# a fresh session as the chip top has it: the kit, the block's abstract and its timing view
foreach file [list $technology $abstract $liberty $sdc_file $top_file $environment_file] {
  if {![file exists $file]} {
    error "acceptance: no file $file"
  }
}
set tags {SS slow TT typical FF fast}
if {![dict exists $tags $corner]} {
  error "acceptance: unknown corner $corner"
}
read_lef $technology
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty
read_verilog $top_file

# the test top instantiates the block as u_vse, and linking must not warn
with_output_to_variable link_messages {
  set link_failed [catch {link_design acceptance_top} link_error]
}
puts -nonewline $link_messages
if {$link_failed} {
  error "acceptance: link failed: $link_error"
}
set link_warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $link_messages]
foreach message $link_warnings {
  puts "acceptance: link: $message"
}
if {[llength $link_warnings]} {
  error "acceptance: [llength $link_warnings] warnings while linking the test top"
}

# die equal to the block's outline, block at the origin
set block [ord::get_db_block]
set instance [$block findInst u_vse]
if {$instance eq "NULL"} {
  error "acceptance: no instance u_vse"
}
set master [$instance getMaster]
if {[$master getName] ne "stirling_vse" || ![$master isBlock]} {
  error "acceptance: u_vse is [$master getName], not the block stirling_vse"
}
$block setDieArea [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]
$instance setOrient R0
$instance setLocation 0 0
$instance setPlacementStatus FIRM
set die [$block getDieArea]
set outline [$instance getBBox]
foreach side {xMin yMin xMax yMax} {
  if {[$die $side] != [$outline $side]} {
    error "acceptance: u_vse $side [$outline $side] differs from the die's [$die $side]"
  }
}

# every signal pin of the block is connected in the test top and lies on the die's edge
set signal_pins 0
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  if {[$iterm getNet] eq "NULL"} {
    error "acceptance: pin $name of u_vse is not connected in the test top"
  }
  set box [$iterm getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "acceptance: pin $name of u_vse lies outside the die"
  }
  if {[$box xMin] != [$die xMin] && [$box yMin] != [$die yMin] && [$box xMax] != [$die xMax] && [$box yMax] != [$die yMax]} {
    error "acceptance: pin $name of u_vse does not reach the die's edge"
  }
}
puts [format "acceptance: u_vse placed at the origin of a %.3f x %.3f um die, %d signal pins connected on its edge" \
  [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] [expr {[$die dy] / double([$block getDbUnitsPerMicron])}] $signal_pins]

# constraints read with their messages kept: an object that matches nothing or a read error fails
proc read_constraints {file} {
  with_output_to_variable messages {
    set failed [catch {uplevel #0 [list read_sdc $file]} error_text]
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^\[WARNING [^\]]*\] .*(?:not found|does nothing|is empty|matches nothing).*$} $messages]
  set errors [regexp -all -line -inline {^\[ERROR [^\]]*\] .*$} $messages]
  if {$failed} {
    lappend errors $error_text
  }
  foreach message [concat $unmatched $errors] {
    puts "acceptance: [file tail $file]: $message"
  }
  puts "acceptance: [file tail $file] read at $::corner, [llength $unmatched] unmatched objects, [llength $errors] errors"
  return [expr {[llength $unmatched] + [llength $errors]}]
}

# the hand-off constraints name the block's pins through vse_instance, and take any other setting
# of theirs (NAME=VALUE, with CORNER standing for the session's corner) from ACCEPT_SDC_SETTINGS
set vse_instance u_vse
if {[info exists ::env(ACCEPT_SDC_SETTINGS)]} {
  foreach setting $::env(ACCEPT_SDC_SETTINGS) {
    if {![regexp {^(\w+)=(.*)$} $setting -> name value]} {
      error "acceptance: setting $setting is not NAME=VALUE"
    }
    set ::$name [string map [list CORNER $corner] $value]
    puts "acceptance: $name set to [set ::$name]"
  }
}
if {[read_constraints $sdc_file]} {
  exit 1
}
if {![info exists ::env(ACCEPT_GROUPS)] || !$::env(ACCEPT_GROUPS)} {
  exit 0
}

# the neighbours' drivers that the block's own port timing assumes
if {[read_constraints $environment_file]} {
  exit 1
}

# worst setup and hold slack of each port group at the block's pins, in ps
source [file join [file dirname [file normalize [info script]]] port_groups.tcl]
if {[info exists ::env(ACCEPT_MODE)] && $::env(ACCEPT_MODE) eq "shift"} {
  set port_groups [dict merge $port_groups $shift_port_groups]
}
set report [open $report_file w]
set missing {}
dict for {group names} $port_groups {
  set pins [get_pins [lmap name $names {string cat u_vse/ $name}]]
  foreach {side check} {max setup min hold} {
    # a budget may end at the block's pin or run on to the top's port
    set paths [find_timing_paths -to $pins -path_delay $side -sort_by_slack]
    if {![llength $paths]} {
      set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack]
    }
    if {![llength $paths]} {
      lappend missing "$group $check"
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%s %s %s %.1f %s" $corner $group $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
if {[llength $missing]} {
  error "acceptance: no path at $corner for [join $missing {, }]"
}
puts "acceptance: port groups timed at $corner into $report_file"
