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
