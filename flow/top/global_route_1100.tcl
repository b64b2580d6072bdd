source [file join [file dirname [info script]] global_route_repair.tcl]

# CLOCK SPACING
# Every clock net of the top is routed at three times each layer's spacing from the first
# route, which release 1.3's crosstalk analysis found the clock branches to need; a metal-only
# ECO could give it to them only by moving their neighbours. The router has no shield command.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
  create_ndr -name clock_spacing -spacing *3
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  assign_ndr -ndr clock_spacing -net [$net getName]
  incr clock_nets
}
puts "Clock spacing: $clock_nets clock nets at three times the layer spacing"

# HOLD UNDER CROSSTALK
# Under the crosstalk bound the first layout of the grade missed hold at FF at the registers that
# take the equalizer's samples at the ports (-21.3 ps) and those that take the tiles' results (-5.4
# ps), both at the ends of the longest clock branches, whose coupling the bound doubles in the
# late capture clock (run grade-xt-1). Hold repair gives these registers 30 ps more.
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold 38 [get_pins {u_input.input_*/CLK u_burst.g_capture*.result*/CLK}]
}
set_mode func

# PIN-EDGE BAND
# Release 1.3's top wires on reserved M6 tracks ran at minimum spacing beside the tiles' own nets
# near their pin edge, which put 11.8 ps of the crosstalk bound's setup loss on the paths into
# the tiles (run f3-3). No top wire uses M6 within 5 um of a tile's pin edge, which faces the
# spine: the south edge of a tile placed MX, the north edge of one placed R0.
set band 5.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlsd_tile"} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {$y1 + $band}]
  } else {
    set y2 [expr {[$box yMax] / double($dbu)}]
    set y1 [expr {$y2 - $band}]
  }
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 1.0
}

# RESET INTO THE TILES
# The reset nets' double spacing also covers the buffer tree from each tile's dsp_rst_n pin back
# to the synchronizer's bypass gate. Re-routed onto M2 to M4 beside new neighbours in release 1.3,
# that tree cost the paths into the tiles 4.2 ps under the bound (run f3-3).
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlsd_tile"} {
    lappend pending [[$inst findITerm dsp_rst_n] getNet]
  }
}
set reset_nets {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $reset_nets [$net getName]]} continue
  dict set reset_nets [$net getName] 1
  assign_ndr -ndr reset_spacing -net [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
    }
  }
}
puts "Reset spacing: [dict size $reset_nets] nets of the reset tree into the tiles"
