set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/stirling_vse"}]
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$results/6_final.odb"}]
set keepout 5.0
set misses 0

proc miss {text} {
  incr ::misses
  if {$::misses <= 20} {
    puts "MISS $text"
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc place_of {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value $box {um $value}]]
}

# m1 to m6 are forbidden over the pll, and a via counts by the metals that it joins
proc forbidden {layer} {
  return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 6}]
}

proc via_forbidden {via} {
  return [expr {[forbidden [$via getBottomLayer]] || [forbidden [$via getTopLayer]]}]
}

proc check {} {
  global database keepout
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set margin [expr {round($keepout * [$block getDbUnitsPerMicron])}]

  set plls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ring_pll"} {
      lappend plls $inst
    }
  }
  if {[llength $plls] != 1} {
    error "[llength $plls] ring_pll instances"
  }
  set pll [lindex $plls 0]
  set pll_box [box_of [$pll getBBox]]
  lassign $pll_box x0 y0 x1 y1
  set keepout_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  puts "keepout: pll at [place_of $pll_box], keep-out [place_of $keepout_box]"

  # cells, fillers and taps included
  set cells 0
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [box_of [$inst getBBox]] $keepout_box]} {
      miss "cell [$inst getName] ([[$inst getMaster] getName]) at [place_of [box_of [$inst getBBox]]]"
      incr cells
    }
  }

  # routed wires and their vias
  set shapes 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![overlaps [box_of $shape] $pll_box]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bad [via_forbidden $via]
      } else {
        set bad [forbidden [$shape getTechLayer]]
      }
      if {$bad} {
        miss "wire of [$net getName] at [place_of [box_of $shape]]"
        incr shapes
      }
    }

    # supply straps and their vias
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps [box_of $sbox] $pll_box]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bad [via_forbidden $via]
        } else {
          set bad [forbidden [$sbox getTechLayer]]
        }
        if {$bad} {
          miss "supply wire of [$net getName] on [[$sbox getTechLayer] getName] at [place_of [box_of $sbox]]"
          incr shapes
        }
      }
    }
  }

  # block pins and metal fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[overlaps [box_of $pin_box] $pll_box] && [forbidden [$pin_box getTechLayer]]} {
          miss "pin [$bterm getName] at [place_of [box_of $pin_box]]"
          incr shapes
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[overlaps [box_of $rect] $pll_box] && [forbidden [$fill getTechLayer]]} {
      miss "fill on [[$fill getTechLayer] getName] at [place_of [box_of $rect]]"
      incr shapes
    }
  }
  puts "keepout: $cells cells within $keepout um, $shapes m1 to m6 shapes over the pll"
}

if {[catch check error]} {
  puts "MISS check could not run: $error"
  exit 1
}
if {$misses} {
  puts "keepout_report: $misses misses"
  exit 1
}
puts "keepout_report: passed"
