# PORT NETS OVER THE TILES
# A port on a die edge that a tile faces is wired across that tile to its port buffer in the
# spine, some 65 um on M7. In release 1.5's grade top the wire of scan_in[5] ran beside that of
# scan_out[3] at minimum spacing, and coupling made up 6.7 fF of its 14.0 fF. The top's Liberty
# gives an integrator's driver that load as one capacitance, where in flat timing the wire's
# 1.1 kOhm hides most of it from the driver, so the Liberty read the input's hold requirement
# 2.14 ps short at FF (run release-12). Every such port net that a cell takes is routed again at
# twice the spacing, as the reset nets are (scan_in[5]: 10.0 fF, 0.3 fF of it coupling, and
# 1.25 ps, run port-1). Sourced by eco.tcl, which routes the nets in touched again.
if {[$block findNonDefaultRule port_spacing] eq "NULL"} {
  create_ndr -name port_spacing -spacing *2
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlsd_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  # An input that no cell takes has no wire
  if {[llength [$net getITerms]] == 0} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set faces 0
  foreach tile $tiles {
    if {$x > [$tile xMin] && $x < [$tile xMax] && ($y < [$tile yMin] || $y > [$tile yMax])} {
      set faces 1
    }
  }
  if {!$faces} continue
  assign_ndr -ndr port_spacing -net [$net getName]
  dict set touched [$net getName] $net
  incr port_nets
}
if {$port_nets == 0} {
  error "ECO: no port net crosses a tile"
}
puts "ECO: $port_nets port nets over the tiles routed again at twice the spacing"
