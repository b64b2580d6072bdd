source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# TILES
# Mirroring the north row turns every pin edge to the spine only if the
# tile's signal pins lie on its north edge
set master [[ord::get_db] findMaster mlsd_tile]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[[$mterm getBBox] yMax] < [$master getHeight] - [$block getDbUnitsPerMicron]} {
    error "macros: tile pin [$mterm getName] is not on the north edge of mlsd_tile"
  }
}

# Column c holds tile 2c (north, mirrored) and tile 2c+1 (south), so symbol
# order runs west to east and every pin edge faces the spine
set tiles [instances_of mlsd_tile]
if {[llength $tiles] != 8} {
  error "macros: expected 8 instances of mlsd_tile, found [llength $tiles]"
}
foreach name $tiles {
  if {![regexp {_(\d+)$} $name -> index]} {
    error "macros: tile instance $name has no index"
  }
  set column [expr {$index / 2}]
  set x [lindex $column_x $column]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
  }
}

# RESERVED TRACKS ON THE TOP GRID
# The gaps between the tile's M6 obstructions are its reserved tracks. In
# either row each of them must fall on one of the top's M6 tracks.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set track_origin [lindex $m6_tracks 0]
set track_pitch [expr {[lindex $m6_tracks 1] - $track_origin}]
set spans [lsort -integer -index 0 [lmap obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] ne $m6} continue
  list [$obstruction yMin] [$obstruction yMax]
}]]
set reserved {}
foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
  if {[lindex $upper 0] > [lindex $lower 1]} {
    lappend reserved [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
}
if {[llength $reserved] == 0} {
  error "macros: mlsd_tile leaves no M6 track free"
}
foreach name $tiles {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach track $reserved {
    switch [$inst getOrient] {
      R0 { set y [expr {[$box yMin] + $track}] }
      MX { set y [expr {[$box yMax] - $track}] }
      default { error "macros: $name is placed [$inst getOrient]" }
    }
    if {($y - $track_origin) % $track_pitch != 0 || $y < $track_origin || $y > [lindex $m6_tracks end]} {
      error "macros: reserved M6 track of $name at y [expr {double($y) / [$block getDbUnitsPerMicron]}] um is off the top's M6 tracks"
    }
  }
}
puts "macros: [llength $reserved] reserved M6 tracks of each tile lie on the top's M6 tracks"

# BUFFER SRAMS
# Upright, pins to the west, in name order from west to east
set buffers [instances_of fakeregfile_128x64]
if {[llength $buffers] != 5} {
  error "macros: expected 5 instances of fakeregfile_128x64, found [llength $buffers]"
}
set x $buffer_x0
foreach name $buffers {
  place_macro -macro_name $name -location [list $x $buffer_y] -orientation R0 -exact
  set x [expr {$x + $buffer_pitch}]
}

# LOG SRAM
set logs [instances_of fakeram_256x64]
if {[llength $logs] != 1} {
  error "macros: expected 1 instance of fakeram_256x64, found [llength $logs]"
}
place_macro -macro_name [lindex $logs 0] -location [list $log_x $log_y] -orientation MY -exact

# SRAM PINS ON TRACKS
# The router reaches an SRAM pin only along a track of the pin's layer
foreach name [concat $buffers $logs] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -integer -sorted $tracks $centre] < 0} {
      error "macros: pin [[$iterm getMTerm] getName] of $name lies off the [$layer getName] tracks"
    }
  }
}
puts "macros: the signal pins of [llength [concat $buffers $logs]] SRAMs lie on their layers' tracks"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
