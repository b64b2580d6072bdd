read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set design [$block getName]
set lef $::env(ABSTRACT_LEF)

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A pin shape with its layer's minimum spacing around it, cut to the die
proc clearance {layer box} {
  lassign $box x0 y0 x1 y1
  lassign $::die_box dx0 dy0 dx1 dy1
  set space [$layer getSpacing]
  return [list [expr {max($x0 - $space, $dx0)}] [expr {max($y0 - $space, $dy0)}] \
    [expr {min($x1 + $space, $dx1)}] [expr {min($y1 + $space, $dy1)}]]
}

proc pin_boxes {} {
  set boxes {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $boxes
}

# The die less a set of boxes, as boxes. The die is cut into slabs at every box edge in x,
# and slabs with the same open spans in y are joined.
proc die_without {holes} {
  lassign $::die_box dx0 dy0 dx1 dy1
  set xs [list $dx0 $dx1]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set result {}
  set running {}
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb} { lappend spans [list $y0 $y1] }
    }
    set free {}
    set bottom $dy0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $bottom} { lappend free [list $bottom $y0] }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $dy1} { lappend free [list $bottom $dy1] }

    set next {}
    foreach span $free {
      if {[dict exists $running $span]} {
        dict set next $span [dict get $running $span]
      } else {
        dict set next $span $xa
      }
    }
    dict for {span start} $running {
      if {![dict exists $next $span]} {
        lappend result [list $start [lindex $span 0] $xa [lindex $span 1]]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend result [list $start [lindex $span 0] $dx1 [lindex $span 1]]
  }
  return $result
}

# CHECK AS READ
# Every port of the design has a pin in the abstract, no obstruction comes within spacing
# of a pin on its layer, and the outline is the die.
proc check_abstract {path} {
  read_lef $path
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    error "Abstract: $path has no macro $::design"
  }
  lassign $::die_box dx0 dy0 dx1 dy1
  if {[$master getWidth] != $dx1 - $dx0 || [$master getHeight] != $dy1 - $dy0} {
    error "Abstract: $path is [um [$master getWidth]] by [um [$master getHeight]] um, the die [um [expr {$dx1 - $dx0}]] by [um [expr {$dy1 - $dy0}]]"
  }
  set obstructions {}
  foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] \
      [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
  if {[dict size $obstructions] == 0} {
    error "Abstract: $path has no obstructions"
  }

  set faults {}
  set signals 0
  set supplies 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    set shapes 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
    }
    if {$shapes == 0} {
      lappend faults "port $name has no pin"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      incr signals
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set reach [clearance $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {![dict exists $obstructions [$layer getName]]} continue
        foreach obstruction [dict get $obstructions [$layer getName]] {
          if {[overlaps $reach $obstruction]} {
            lappend faults "pin $name is closed in by an obstruction on [$layer getName] at ([um [lindex $obstruction 0]], [um [lindex $obstruction 1]])"
            break
          }
        }
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "Abstract: $fault"
  }
  if {[llength $faults] > 0} {
    error "Abstract: $path has [llength $faults] faults"
  }
  set count 0
  dict for {name boxes} $obstructions { incr count [llength $boxes] }
  puts "Abstract: $signals signal and $supplies supply ports, each with a pin; $count obstructions on [dict size $obstructions] layers, none within spacing of a pin"
}

if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)} {
  check_abstract $lef
  exit
}

# ABSTRACT
set written [file rootname $lef].written.lef
write_abstract_lef -bloat_occupied_layers $written
set handle [open $written]
set text [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\nEND $design" $text]
if {$obs_start < 0 || $obs_end < $obs_start} {
  error "Abstract: no obstruction block in $written"
}

set obstructions {}
set layer ""
foreach line [split [string range $text $obs_start+7 $obs_end] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set obstructions $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  }
}

# PIN ACCESS
# The writer closes each layer in use over the whole die, pins and all. Each pin is opened
# again with its layer's spacing around it, so that a wire reaches it from the die edge.
set holes {}
foreach entry [pin_boxes] {
  lassign $entry name layer box
  dict lappend holes [$layer getName] [clearance $layer $box]
}
dict for {name boxes} $holes {
  if {[dict exists $obstructions $name]} {
    dict set obstructions $name [die_without $boxes]
  }
}

set obstruction_text "\n  OBS"
dict for {name boxes} $obstructions {
  append obstruction_text "\n    LAYER $name ;"
  foreach box $boxes {
    append obstruction_text "\n      RECT [join [lmap value $box { um $value }]] ;"
  }
}
set handle [open $lef w]
puts -nonewline $handle "[string range $text 0 $obs_start-1]$obstruction_text[string range $text $obs_end end]"
close $handle
puts "Abstract: [dict size $holes] pin layers opened at [llength [pin_boxes]] pin shapes"

check_abstract $lef
