foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] .. flow tile tracks.tcl]

# RESERVED TRACKS
# A shape keeps off a reserved track when a minimum-width wire on the track would still have
# minimum spacing to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set reserved [reserved_m6_tracks]
if {[llength $reserved] == 0} {
  error "Reserved tracks: the DEF gives no M6 tracks"
}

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

set report [open $::env(REPORT) w]
set faults 0
set checked 0
proc check_box {kind name layer x0 y0 x1 y1} {
  global m6 report faults checked dbu
  if {$layer ne $m6} return
  incr checked
  set y [reserved_track_hit $y0 $y1]
  if {$y ne ""} {
    puts $report [format "%s %s: M6 (%.3f %.3f) (%.3f %.3f) on the reserved track at y %.3f" $kind $name \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($y) / $dbu}]]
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

puts $report [format "%d M6 shapes checked against %d reserved tracks, %d on a reserved track" $checked [llength $reserved] $faults]
close $report
if {$checked == 0} {
  error "Reserved tracks: the DEF holds no M6 shape"
}
if {$faults > 0} {
  error "Reserved tracks: $faults of $checked M6 shapes lie on a reserved track"
}
