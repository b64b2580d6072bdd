foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply mesh, its pins and the signal wires would hide the cells, so they are left out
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

# NEW CELLS
# The ECO's cells and new registers are drawn over the picture afterwards, as rectangles of at
# least three pixels, since most are too small to see. The close view is cut to the spine
# around them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(MARKED) [$inst getName]]} { lappend cells [$inst getBBox] }
}
if {$cells eq ""} {
  error "Picture: no cell matches $::env(MARKED)"
}
puts "Picture: [llength $cells] cells marked"

proc marks {file cells x0 y0 x1 y1 scale} {
  set handle [open $file w]
  foreach cell $cells {
    set left [expr {([$cell xMin] - $x0) * $scale}]
    set right [expr {max($left + 3, ([$cell xMax] - $x0) * $scale)}]
    set top [expr {($y1 - [$cell yMax]) * $scale}]
    set bottom [expr {max($top + 3, ($y1 - [$cell yMin]) * $scale)}]
    puts $handle [format "rectangle %d,%d %d,%d" [expr {int($left)}] [expr {int($top)}] [expr {int($right)}] [expr {int($bottom)}]]
  }
  close $handle
}

set core [$block getCoreArea]
set die [$block getDieArea]
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
set ymin [tcl::mathfunc::min {*}[lmap cell $cells { $cell yMin }]]
set ymax [tcl::mathfunc::max {*}[lmap cell $cells { $cell yMax }]]
set y0 [expr {max($y0, $ymin - 10 * $units)}]
set y1 [expr {min($y1, $ymax + 10 * $units)}]
set width 1600
set scale [expr {double($width) / ($x1 - $x0)}]
marks $::env(MARKS) $cells $x0 $y0 $x1 $y1 $scale
save_image -area [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units} }] -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
