source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_bits {port low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Pins of one stretch of an edge, spread evenly from start to end (um) and
# put on the tracks of the two layers in turn
proc place_stretch {pins edge start end layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($end - $start) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % 2}]]]
    set grid [$block findTrackGrid $layer]
    set along [expr {round(($start + ($index + 0.5) * $step) * $dbu)}]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set along [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      west  { set location [list 0 [expr {double($along) / $dbu}]]; set size [list 0.192 $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($along) / $dbu}]]; set size [list 0.192 $width] }
      south { set location [list [expr {double($along) / $dbu}] 0]; set size [list $width 0.192] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# Samples in symbol order from south to north, each with its DFE decision,
# and the valid in the middle
set west {}
for {set symbol 0} {$symbol < 32} {incr symbol} {
  if {$symbol == 16} {
    lappend west eq_valid
  }
  lappend west {*}[port_bits eq_sample [expr {6 * $symbol}] [expr {6 * $symbol + 5}]]
  lappend west {*}[port_bits eq_dfe [expr {2 * $symbol}] [expr {2 * $symbol + 1}]]
}
place_stretch $west west $core_y0 $core_y1 {M4 M6}

# EAST EDGE
# Bit k's data, reliability and erasure side by side, from south to north,
# with valid, strobe and beat number in the middle
set east {}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit == 32} {
    lappend east fec_valid fec_strobe {*}[port_bits fec_beat 0 6]
  }
  lappend east "fec_data\[$bit\]" {*}[port_bits fec_rel [expr {4 * $bit}] [expr {4 * $bit + 3}]] "fec_erase\[$bit\]"
}
place_stretch $east east $core_y0 $core_y1 {M4 M6}

# SOUTH EDGE
# The codeword phase under the west end, near the input registers. Each
# tile's chains under its own column. The AHB bus over the two middle
# columns, beside the log SRAM and the control logic, around the clocks,
# resets and test controls at the middle.
set column_east [lmap x $column_x { expr {$x + $tile_width} }]
set middle_x [expr {([lindex $column_east 1] + [lindex $column_x 2]) / 2}]
set quarter [expr {$tile_width / 4}]

set phase [concat cw_lock [port_bits cw_beat 0 6] [port_bits cw_offset 0 4]]
place_stretch $phase south [lindex $column_x 0] [expr {[lindex $column_x 0] + 2 * $quarter}] {M5 M7}

# The top's four dsp chains are split by x like the columns, so each pair
# of chain pins sits beside the tiles' chain pins of its column
for {set column 0} {$column < 4} {incr column} {
  set chains {}
  foreach tile [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
      lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set top_chain [list "scan_in\[[expr {32 + $column}]\]" "scan_out\[[expr {32 + $column}]\]"]
  if {$column < 2} {
    set start [expr {[lindex $column_east $column] - $quarter}]
    set chains [concat $top_chain $chains]
  } else {
    set start [lindex $column_x $column]
    set chains [concat $chains $top_chain]
  }
  place_stretch $chains south $start [expr {$start + $quarter}] {M5 M7}
}

set centre {scan_mode scan_en ahb_rst_n ahb_clk dsp_clk dsp_rst_n scan_in[36] scan_out[36]}
place_stretch $centre south [expr {$middle_x - 4}] [expr {$middle_x + 4}] {M5 M7}

set ahb_in [concat ahb_hsel ahb_hwrite ahb_hready [port_bits ahb_htrans 0 1] [port_bits ahb_hsize 0 2] \
  [port_bits ahb_hburst 0 2] [port_bits ahb_hprot 0 3] [port_bits ahb_haddr 0 11] [port_bits ahb_hwdata 0 31]]
set ahb_out [concat ahb_hreadyout ahb_hresp [port_bits ahb_hrdata 0 31]]
place_stretch $ahb_in south [expr {[lindex $column_x 1] + $quarter}] [expr {$middle_x - 6}] {M5 M7}
place_stretch $ahb_out south [expr {$middle_x + 6}] [expr {[lindex $column_east 2] - $quarter}] {M5 M7}

# Every signal port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    error "pins: [$bterm getName] has no place on an edge"
  }
}
