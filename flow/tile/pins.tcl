# PIN ORDER
# West to east along the north edge: window samples in symbol order, each core symbol's DFE
# decision and result beside its sample, clock and reset between core symbols 1 and 2, the
# levels at both ends, and each scan chain's ports over the quarter that the chain covers.
proc port_bits {port low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set window 0
foreach bterm [$block getBTerms] {
  if {[regexp {^win_sample\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set window [expr {max($window, $bit / 6 + 1)}]
  }
}
set overlap [expr {($window - 4) / 2}]

set order [concat {cfg_write cfg_bank} [port_bits cfg_level 0 55] {win_valid win_bank}]
for {set j 0} {$j < $window} {incr j} {
  set symbol [expr {$j - $overlap}]
  if {$symbol == 2} {
    lappend order det_valid dsp_rst_n dsp_clk scan_en
  }
  lappend order {*}[port_bits win_sample [expr {6 * $j}] [expr {6 * $j + 5}]]
  if {$symbol >= 0 && $symbol < 4} {
    lappend order {*}[port_bits win_dfe [expr {2 * $symbol}] [expr {2 * $symbol + 1}]]
    lappend order {*}[port_bits det_result [expr {11 * $symbol}] [expr {11 * $symbol + 10}]]
  }
}
lappend order {*}[port_bits cfg_level 56 111]

for {set chain 3} {$chain >= 0} {incr chain -1} {
  set order [linsert $order [expr {int(($chain + 0.75) / 4 * [llength $order])}] "scan_out\[$chain\]"]
  set order [linsert $order [expr {int(($chain + 0.25) / 4 * [llength $order])}] "scan_in\[$chain\]"]
}

set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $signals] ne [lsort $order]} {
  error "Pins: the pin order and the ports differ"
}

# PLACEMENT
# The pins are spread evenly over the core's width, each on the nearest M5 track.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set step [expr {double([$core dx]) / [llength $order]}]
set north [expr {double([$die yMax]) / $dbu}]
set index 0
foreach pin $order {
  set x [expr {[$core xMin] + ($index + 0.5) * $step}]
  set track [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($track) / $dbu}] $north] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
puts "Pins: [llength $order] pins on the north edge, [format %.3f [expr {$step / $dbu}]] um apart"
