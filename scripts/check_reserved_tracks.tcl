foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] .. flow tile tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# RESERVED TRACKS OF A TILE
# A shape keeps off a reserved track when a minimum-width wire on the track would still have
# minimum spacing to it.
proc reserved_track_hit {box_bottom box_top} {
  global reserved clearance
  set index [lsearch -integer -sorted -bisect $reserved [expr {$box_bottom - $clearance}]]
  for {incr index} {$index < [llength $reserved]} {incr index} {
    set y [lindex $reserved $index]
    if {$y - $clearance >= $box_top} break
    if {$y + $clearance > $box_bottom} {
      return $y
    }
  }
  return ""
}

proc tile_fault {x0 y0 x1 y1} {
  set y [reserved_track_hit $y0 $y1]
  if {$y eq ""} {
    return ""
  }
  return "on the reserved track at y [um $y]"
}

# FREE TRACKS OVER A TILE AT THE TOP
# The tracks a tile leaves free are the gaps in the M6 obstruction of its abstract. Over each
# placed tile, a top M6 shape must lie within one gap and on the track at its middle, unless
# it lies on one of the tile's own M6 pins, as the vias from the top's M7 straps to the tile's
# supply straps do.
proc free_bands {master} {
  set spans [lsort -integer -index 0 [lmap obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $::m6} continue
    list [$obstruction yMin] [$obstruction yMax]
  }]]
  set bands {}
  set covered [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span low high
    if {$low > $covered} {
      lappend bands [list $covered $low]
    }
    set covered [expr {max($covered, $high)}]
  }
  return $bands
}

proc m6_pins {master} {
  set rects {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::m6} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $rects
}

proc top_fault {x0 y0 x1 y1} {
  foreach tile $::tiles {
    lassign $tile name tx0 ty0 tx1 ty1 bands pins
    if {$x1 <= $tx0 || $x0 >= $tx1 || $y1 <= $ty0 || $y0 >= $ty1} continue
    incr ::over_tiles
    set on_pin 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
        set on_pin 1
        break
      }
    }
    if {$on_pin} {
      incr ::on_pins
      continue
    }
    set inside 0
    foreach band $bands {
      lassign $band low high
      if {$y0 >= $low && $y1 <= $high && $y0 + $y1 == $low + $high} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return "over $name, off the tracks it leaves free"
    }
  }
  return ""
}

if {[info exists ::env(TILE_MASTER)] && $::env(TILE_MASTER) ne ""} {
  set master [[ord::get_db] findMaster $::env(TILE_MASTER)]
  if {$master eq "NULL"} {
    error "Reserved tracks: no LEF gives the tile $::env(TILE_MASTER)"
  }
  set local_bands [free_bands $master]
  set local_pins [m6_pins $master]
  if {[llength $local_bands] == 0} {
    error "Reserved tracks: the abstract of $::env(TILE_MASTER) leaves no M6 track free"
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    set x [$box xMin]
    switch [$inst getOrient] {
      R0 {
        set bands [lmap band $local_bands { lmap y $band { expr {[$box yMin] + $y} } }]
        set pins [lmap pin $local_pins {
          lassign $pin px0 py0 px1 py1
          list [expr {$x + $px0}] [expr {[$box yMin] + $py0}] [expr {$x + $px1}] [expr {[$box yMin] + $py1}]
        }]
      }
      MX {
        set bands [lmap band $local_bands { lreverse [lmap y $band { expr {[$box yMax] - $y} }] }]
        set pins [lmap pin $local_pins {
          lassign $pin px0 py0 px1 py1
          list [expr {$x + $px0}] [expr {[$box yMax] - $py1}] [expr {$x + $px1}] [expr {[$box yMax] - $py0}]
        }]
      }
      default { error "Reserved tracks: [$inst getName] is placed [$inst getOrient], which the check does not map" }
    }
    lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bands $pins]
  }
  if {[llength $tiles] == 0} {
    error "Reserved tracks: the DEF places no $::env(TILE_MASTER)"
  }
  set over_tiles 0
  set on_pins 0
  set fault_of top_fault
  set summary "over [llength $tiles] tiles with [llength $local_bands] free tracks each"
} else {
  set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
  set reserved [reserved_m6_tracks]
  if {[llength $reserved] == 0} {
    error "Reserved tracks: the DEF gives no M6 tracks"
  }
  set fault_of tile_fault
  set summary "against [llength $reserved] reserved tracks"
}

set report [open $::env(REPORT) w]
set faults 0
set checked 0
proc check_box {kind name layer x0 y0 x1 y1} {
  global m6 report faults checked fault_of
  if {$layer ne $m6} return
  incr checked
  set fault [$fault_of $x0 $y0 $x1 $y1]
  if {$fault ne ""} {
    puts $report "$kind $name: M6 ([um $x0] [um $y0]) ([um $x1] [um $y1]) $fault"
    incr faults
  }
}

# SIGNAL WIRES
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        check_box net [$net getName] [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } else {
      check_box net [$net getName] [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# SUPPLY WIRES
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          check_box supply [$net getName] [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
        }
      } else {
        check_box supply [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# PINS AND FILL
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box pin [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  check_box fill [$fill getId] [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

if {$fault_of eq "top_fault"} {
  puts $report [format "%d M6 shapes checked, %d of them %s, %d on the tiles' own M6 pins, %d off a free track" \
    $checked $over_tiles $summary $on_pins $faults]
} else {
  puts $report [format "%d M6 shapes checked %s, %d on a reserved track" $checked $summary $faults]
}
close $report
if {$checked == 0} {
  error "Reserved tracks: the DEF holds no M6 shape"
}
if {$faults > 0} {
  error "Reserved tracks: $faults of $checked M6 shapes break the reserved tracks"
}
