# VIAS AT STRAP ENDS
# The M7 straps end at the lowest and highest M8 strap, and where a tile's M6 strap lies
# across such an end, the M6 to M7 via array reaches past it, which leaves a notch in M7 that
# the rule for rectangular shapes forbids. A via of the strap's full width only lengthens it,
# but a narrower one goes; the tile strap keeps its other vias.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via6_7* [$via getName]]} continue
      set notch 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set narrower [expr {[$box xMin] > $x0 || [$box xMax] < $x1}]
        set past [expr {[$box yMin] < $y0 || [$box yMax] > $y1}]
        if {$narrower && $past} {
          set notch 1
        }
      }
      if {$notch} {
        puts "Supply: $net_name via [$via getName] at ([$box xMin], [$box yMin]) reaches past its M7 strap"
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Supply: $removed M6 to M7 vias taken out at strap ends"
