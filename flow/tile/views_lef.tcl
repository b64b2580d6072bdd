source [file join [file dirname [info script]] tracks.tcl]

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set lef $::env(VIEW_LEF)
set written [file rootname $lef].written.lef

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_line {x0 y0 x1 y1} {
  return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $written

set handle [open $written]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND mlsd_tile" $text]
if {$obs_start < 0 || $obs_end < $obs_start} {
  error "Views: no obstruction block in $written"
}

# Layers and rectangles of the obstruction block as written
set obstructions {}
set layer ""
foreach line [split [string range $text $obs_start+7 $obs_end] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  }
}

# RESERVED M6 TRACKS
# A top wire on a reserved track keeps minimum spacing to every tile shape, so each track
# is free over its wire width and the spacing on both sides.
set m6 [$tech findLayer M6]
set reserved [reserved_m6_tracks]
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set bands [lmap y $reserved { list [expr {$y - $clearance}] [expr {$y + $clearance}] }]

proc blocks_band {box} {
  lassign $box x0 y0 x1 y1
  foreach band $::bands {
    if {$y0 < [lindex $band 1] && $y1 > [lindex $band 0]} { return 1 }
  }
  return 0
}

set covered 0
if {[dict exists $obstructions M6]} {
  foreach box [dict get $obstructions M6] {
    if {[blocks_band $box]} { incr covered }
  }
}
puts "Views: the writer gives [expr {[dict exists $obstructions M6] ? [llength [dict get $obstructions M6]] : 0}] M6 obstructions, $covered of them over reserved tracks"

set m6_boxes {}
set bottom 0
foreach band $bands {
  lassign $band low high
  if {$low > $bottom} { lappend m6_boxes [list 0 $bottom $width $low] }
  set bottom $high
}
if {$bottom < $height} { lappend m6_boxes [list 0 $bottom $width $height] }

# Supply straps and signal pins stay clear of the reserved tracks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6 && [blocks_band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        error "Views: pin [$bterm getName] lies on a reserved M6 track at y [um [$box yMin]]"
      }
    }
  }
}

# M5 PIN ACCESS
# M5 is closed but for a notch at each signal pin, which keeps minimum spacing around it
# and opens to the north edge.
set m5 [$tech findLayer M5]
set spacing [$m5 getSpacing]
set notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5 || [$box yMax] != $height} {
        error "Views: pin [$bterm getName] is not an M5 shape on the north edge"
      }
      lappend notches [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
  }
}
set notches [lsort -integer -index 0 $notches]
set notch_bottom [tcl::mathfunc::min {*}[lmap notch $notches { lindex $notch 1 }]]
set m5_boxes [list [list 0 0 $width $notch_bottom]]
set left 0
foreach notch $notches {
  lassign $notch x0 y0 x1
  if {$x0 > $left} { lappend m5_boxes [list $left $notch_bottom $x0 $height] }
  if {$y0 > $notch_bottom} { lappend m5_boxes [list $x0 $notch_bottom $x1 $y0] }
  set left [expr {max($left, $x1)}]
}
if {$left < $width} { lappend m5_boxes [list $left $notch_bottom $width $height] }

# OBSTRUCTIONS
# The writer's layers stay as written apart from M5 and M6. M1 to M4 belong to the tile
# whether or not its routing has reached them yet.
dict set obstructions M5 $m5_boxes
dict set obstructions M6 $m6_boxes
foreach name {M1 M2 M3 M4} {
  if {![dict exists $obstructions $name] || [llength [dict get $obstructions $name]] == 0} {
    puts "Views: the writer leaves $name open, it is closed over the die"
    dict set obstructions $name [list [list 0 0 $width $height]]
  }
}
set obstruction_text "\n  OBS"
dict for {name boxes} $obstructions {
  append obstruction_text "\n    LAYER $name ;"
  foreach box $boxes {
    append obstruction_text "\n[rect_line {*}$box]"
  }
}

# The north row is mirrored about the x axis
set head [string range $text 0 $obs_start-1]
if {![regexp {\n\s*SYMMETRY } $head]} {
  regsub {(\n\s*SIZE [^\n]*;)} $head "\\1\n  SYMMETRY X Y ;" head
}
set handle [open $lef w]
puts -nonewline $handle "$head$obstruction_text[string range $text $obs_end end]"
close $handle

# CHECK AS READ
# The abstract as a reader sees it: no M6 obstruction over a reserved track, and both
# supplies with M6 pins.
read_lef $lef
set master [[ord::get_db] findMaster mlsd_tile]
foreach obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] eq $m6 &&
      [blocks_band [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]]} {
    error "Views: $lef has an M6 obstruction over a reserved track at y [um [$obstruction yMin]]"
  }
}
foreach name {VDD VSS} {
  set straps 0
  set mterm [$master findMTerm $name]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} { incr straps }
      }
    }
  }
  if {$straps == 0} {
    error "Views: $lef has no M6 pin for $name"
  }
  puts "Views: $name has $straps M6 straps as pins"
}
puts "Views: [llength $reserved] reserved M6 tracks free, [llength $m6_boxes] M6 and [llength $m5_boxes] M5 obstructions"
