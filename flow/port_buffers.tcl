# placement puts a buffer between every switching port and its logic (buffer_ports). a later repair may
# rebuffer a port's net and move a critical load onto the port itself; release 3.0's tree stage did that
# to rst_n and the clk_ref reset mux. each repair stage calls restore_port_buffers after its last repair
# and before legalizing: a data input whose net reaches logic other than a buffer or a macro gets a buffer
# ahead of that logic, and a data output that a cell other than a buffer drives gets a buffer behind it.
# clock ports are left alone, as buffer_ports leaves them. it changes nothing on a layout that has no
# such port, and it stops the stage if a port is still bare after it has run.

proc port_buffer_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

proc port_buffer_clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend names [get_full_name $source]
      }
    }
  }
  return $names
}

# the ports whose net meets logic with no buffer between; each entry is {port direction inst_terms}
proc bare_ports {} {
  set clocks [port_buffer_clock_ports]
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clocks $name] >= 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [$bterm getIoType]
    set logic {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" && [$iterm isInputSignal] && ![port_buffer_is_buffer $inst]} {
        lappend logic $iterm
      }
      if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && ![port_buffer_is_buffer $inst]} {
        lappend logic $iterm
      }
    }
    if {[llength $logic]} {
      lappend bare [list $name $direction $logic]
    }
  }
  return $bare
}

proc restore_port_buffers {stage} {
  set cell [flow_setting port_buffer_cell BUFx4_ASAP7_75t_R]
  foreach entry [bare_ports] {
    lassign $entry name direction iterms
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    if {$direction eq "INPUT"} {
      # the loads that meet the port go behind a buffer of their own, which keeps them off the other buffer's net
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name port_buffer_$name -net_name port_buffer_$name
    } else {
      # the port's net keeps its name and its driver gets the buffer behind it
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name port_buffer_$name -net_name port_buffer_$name
    }
    puts "$stage: port $name ([string tolower $direction]) met [join [lmap pin $pins {get_full_name $pin}] {, }] without a buffer; one added"
  }
  set left [bare_ports]
  if {[llength $left]} {
    error "$stage: ports still meet logic without a buffer: [join [lmap entry $left {lindex $entry 0}] {, }]"
  }
}
