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
place_macro -macro_name [lindex $logs 0] -location [list $log_x $log_y] -orientation R90 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
