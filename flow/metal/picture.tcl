foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply mesh, its pins and the signal wires would hide the cells, so they are left out, and
# the ECO's nets are drawn over the picture afterwards.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# FRAME
# The core in database units and the pixels per unit, for the marks.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width 1600
set scale [expr {double($width) / ([$core xMax] - [$core xMin])}]
set handle [open $::env(FRAME) w]
puts $handle "[$core xMin] [$core yMin] [$core xMax] [$core yMax] $scale"
close $handle
save_image -area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }] \
  -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
