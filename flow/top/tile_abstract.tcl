foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(TILE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set v5 [$tech findLayer V5]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# TILE CUTS IN ITS PINS
# Where the tile's own wiring reaches a pin from M6, its V5 cut lies inside the pin. The top
# must keep its own cuts clear of these, which it does when they stand in the abstract.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5} {
        dict lappend pins [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[dict size $pins] == 0} {
  error "Tile abstract: the tile has no M5 signal pin"
}
set cuts {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
dict for {name rects} $pins {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $v5} continue
      set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      foreach rect $rects {
        if {[lindex $cut 0] < [lindex $rect 2] && [lindex $cut 2] > [lindex $rect 0] &&
            [lindex $cut 1] < [lindex $rect 3] && [lindex $cut 3] > [lindex $rect 1]} {
          lappend cuts $cut
        }
      }
    }
  }
}

# ABSTRACT AS THE TOP READS IT
# The tile's wiring beside its pins and reserved tracks is of minimum width, so M5 and M6 are
# given that width for spacing. Taken as wide metal, the obstructions would shut every pin and
# reserved track to the top's wires.
set handle [open $::env(TILE_VIEW_LEF)]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  error "Tile abstract: no obstruction block in $::env(TILE_VIEW_LEF)"
}
set obstructions [string range $text $start [expr {$end - 1}]]
set width [um [$m5 getWidth]]
set count [regsub -all {\n(\s*)LAYER (M5|M6) ;} $obstructions "\n\\1LAYER \\2 DESIGNRULEWIDTH $width ;" obstructions]
if {$count != 2} {
  error "Tile abstract: expected one M5 and one M6 obstruction layer, found $count"
}
if {[llength $cuts] > 0} {
  append obstructions "\n    LAYER V5 ;"
  foreach cut $cuts {
    append obstructions "\n      RECT [join [lmap value $cut { um $value }]] ;"
  }
}
set handle [open $::env(TOP_TILE_LEF) w]
puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $end end]"
close $handle
puts "Tile abstract: M5 and M6 at minimum width, [llength $cuts] V5 cuts of the tile in its [dict size $pins] pins"
