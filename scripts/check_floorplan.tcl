set failures {}
set passes {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  lappend ::passes $message
  puts "ok   $message"
}

proc finish {} {
  set summary [format "check_floorplan: %d passed, %d failed" [llength $::passes] [llength $::failures]]
  puts $summary
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report [open $::env(CHECK_REPORT) w]
    foreach message $::passes { puts $report "ok   $message" }
    foreach message $::failures { puts $report "FAIL $message" }
    puts $report $summary
    close $report
  }
  exit [expr {[llength $::failures] > 0}]
}

# INPUTS
# CHECK_CONFIG lists the level's config.mk and the make includes it reads.
# CHECK_PLACED is 1 once the chains are stitched, after global placement.
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {tile top}} {
  fail "CHECK_LEVEL must be tile or top, not $level"
  finish
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_CONFIG)] {
  if {![file exists $file]} {
    fail "input $file does not exist"
    finish
  }
}
set placed [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) eq "1"}]

# TARGETS
set tile_utilization 0.54
set floorplan_tolerance 0.03     ;# cells of synthesis against the core, with scan twins
set placed_growth 0.10           ;# taps, repair buffers and resizing after placement
set tile_aspect 2.0
set aspect_tolerance 0.01
set max_channel 10.0
set top_layer [dict create tile M6 top M7]
set chain_count [dict create tile 4 top 37]

# SETTINGS
# Plain 'export NAME = value' lines of the config and its make includes
set settings {}
foreach config $::env(CHECK_CONFIG) {
  set text [read [set handle [open $config]]]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is not in [join $::env(CHECK_CONFIG) {, }]"
    return ""
  }
  return [dict get $::settings $name]
}

set routing_limit [setting MAX_ROUTING_LAYER]
if {$routing_limit eq [dict get $top_layer $level]} {
  pass "MAX_ROUTING_LAYER is $routing_limit"
} elseif {$routing_limit ne ""} {
  fail "MAX_ROUTING_LAYER is $routing_limit, the $level routes up to [dict get $top_layer $level]"
}
if {$level eq "tile"} {
  set value [setting TILE_UTILIZATION]
  if {$value ne "" && abs($value - $tile_utilization) > 1e-6} {
    fail "TILE_UTILIZATION is $value, the target is $tile_utilization"
  } elseif {$value ne ""} {
    pass "TILE_UTILIZATION is $value"
  }
  set value [setting TILE_ASPECT]
  if {$value ne "" && abs($value - $tile_aspect) > 1e-6} {
    fail "TILE_ASPECT is $value, the tile is $tile_aspect times as wide as high"
  } elseif {$value ne ""} {
    pass "TILE_ASPECT is $value"
  }
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Layer order, to compare layers by height
set layer_rank {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_rank [$layer getName] [$layer getRoutingLevel]
  }
}
set limit_rank [dict get $layer_rank [dict get $top_layer $level]]

# CELL CLASSES
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller] && ![string match *TAPCELL* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# UTILIZATION
if {$level eq "tile"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  set low [expr {$tile_utilization - $floorplan_tolerance}]
  set high [expr {$tile_utilization + ($placed ? $placed_growth : $floorplan_tolerance)}]
  set text [format "utilization %.1f%% of the core, target %.0f%% (%.0f%% to %.0f%% here)" \
    [expr {100 * $utilization}] [expr {100 * $tile_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  if {$utilization < $low || $utilization > $high} { fail $text } else { pass $text }

  set aspect [expr {$die_width / $die_height}]
  set text [format "die %.3f x %.3f um, aspect %.3f, target %.1f" $die_width $die_height $aspect $tile_aspect]
  if {abs($aspect - $tile_aspect) > $aspect_tolerance * $tile_aspect} { fail $text } else { pass $text }
}

# PIN SIDES
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set nearest west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $nearest]} { set nearest $edge }
  }
  return $nearest
}

proc expected_edge {level name} {
  if {$level eq "tile"} { return north }
  if {[string match eq_* $name]} { return west }
  if {[string match fec_* $name]} { return east }
  return south
}

set misplaced {}
set unplaced {}
set high_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set status [expr {[llength [$bterm getBPins]] ? [[lindex [$bterm getBPins] 0] getPlacementStatus] : "NONE"}]
  if {$status in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set edge [edge_of $bterm]
  if {$edge ne [expected_edge $level $name]} {
    lappend misplaced "$name on the $edge edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict exists $layer_rank $layer] && [dict get $layer_rank $layer] > $limit_rank} {
        lappend high_pins "$name on $layer"
      }
    }
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] pins are not placed, such as [lrange $unplaced 0 4]"
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins on the wrong edge: [lrange $misplaced 0 9]"
} else {
  pass "$signal_pins signal pins on their edges ([expr {$level eq {tile} ? {all north} : {eq_ west, fec_ east, others south}}])"
}
if {[llength $high_pins] > 0} {
  fail "[llength $high_pins] pins above [dict get $top_layer $level]: [lrange $high_pins 0 4]"
}

# ROUTING LAYERS
# Signal wires already in the DEF stay at or below the level's top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {[dict exists $layer_rank $layer] && [dict get $layer_rank $layer] > $limit_rank} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets have wires above [dict get $top_layer $level]"
} else {
  pass "no signal wire above [dict get $top_layer $level]"
}

# TILE KEEP-OUTS
# One M6 track in three is blocked for the tile's own router, top to bottom
if {$level eq "tile"} {
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  set reserved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box getDX] == [$die dx] && [$box getDY] <= [$m6 getWidth]} {
      incr reserved
    }
  }
  set tracks [expr {$grid eq "NULL" ? 0 : [llength [$grid getGridY]]}]
  set text "$reserved of $tracks M6 tracks reserved for the top"
  if {$tracks == 0 || $reserved < $tracks / 3} { fail $text } else { pass $text }
}

# MACROS
if {$level eq "top"} {
  set tiles {}
  set buffers {}
  set logs {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      mlsd_tile { lappend tiles $inst }
      fakeregfile_128x64 { lappend buffers $inst }
      fakeram_256x64 { lappend logs $inst }
      default { fail "unexpected macro [$inst getName] ([[$inst getMaster] getName])" }
    }
  }
  foreach {kind list count} [list mlsd_tile $tiles 8 fakeregfile_128x64 $buffers 5 fakeram_256x64 $logs 1] {
    if {[llength $list] != $count} {
      fail "[llength $list] instances of $kind, the plan has $count"
    }
  }

  # Rows: column c holds tile 2c mirrored in the north row and tile 2c+1 upright in the south row
  set m6_pitch [um [[$tech findLayer M6] getPitch]]
  set rows [dict create]
  foreach inst $tiles {
    set name [$inst getName]
    if {![regexp {_(\d+)$} $name -> index]} {
      fail "tile $name has no index"
      continue
    }
    set north [expr {$index % 2 == 0}]
    set want [expr {$north ? "MX" : "R0"}]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ne $want} {
      fail "$name is $orientation, the [expr {$north ? {north} : {south}}] row is $want"
    }
    if {![$inst isFixed]} {
      fail "$name is not fixed"
    }
    set y [um [$box yMin]]
    set tracks [expr {$y / (3 * $m6_pitch)}]
    if {abs($tracks - round($tracks)) > 1e-3} {
      fail [format "%s starts at y %.3f um, off the grid of three M6 tracks (%.3f um)" $name $y [expr {3 * $m6_pitch}]]
    }
    dict lappend rows [expr {$north ? "north" : "south"}] [list [expr {$index / 2}] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $name]
  }
  foreach row {north south} {
    if {![dict exists $rows $row]} continue
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    set by_x [lsort -real -index 1 [dict get $rows $row]]
    if {[lmap item $sorted { lindex $item 5 }] ne [lmap item $by_x { lindex $item 5 }]} {
      fail "$row row is not in column order from west to east"
    }
    foreach left [lrange $by_x 0 end-1] right [lrange $by_x 1 end] {
      set channel [expr {[lindex $right 1] - [lindex $left 2]}]
      set text [format "channel %.3f um between %s and %s, at most %.1f" $channel [lindex $left 5] [lindex $right 5] $max_channel]
      if {$channel < 0 || $channel > $max_channel} { fail $text } else { pass $text }
    }
  }
  if {[dict exists $rows north] && [dict exists $rows south]} {
    set north_bottom [tcl::mathfunc::min {*}[lmap item [dict get $rows north] { lindex $item 3 }]]
    set south_top [tcl::mathfunc::max {*}[lmap item [dict get $rows south] { lindex $item 4 }]]
    if {$north_bottom <= $south_top} {
      fail "the north row does not lie above the south row"
    } else {
      pass [format "spine %.3f um between the tile rows" [expr {$north_bottom - $south_top}]]
      foreach inst [concat $buffers $logs] {
        set box [$inst getBBox]
        if {[um [$box yMin]] < $south_top || [um [$box yMax]] > $north_bottom} {
          fail "[$inst getName] lies outside the spine"
        }
      }
    }
  }
  foreach inst $buffers {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], buffer SRAMs stand upright (R0) with their pins to the west"
    }
  }
  # The log SRAM stands upright and mirrored, with its pins to the east: turned R90, its M4
  # pins would lie across the M4 tracks, where the router cannot reach them.
  foreach inst $logs {
    if {[$inst getOrient] ne "MY"} {
      fail "[$inst getName] is [$inst getOrient], the log SRAM stands mirrored (MY) with its pins to the east"
    }
  }
  if {[llength $buffers] == 5} {
    set east [tcl::mathfunc::min {*}[lmap inst $buffers { um [[$inst getBBox] xMin] }]]
    set tiles_east [tcl::mathfunc::max {*}[lmap inst $tiles { um [[$inst getBBox] xMax] }]]
    if {$east < $tiles_east - 0.25 * $die_width} {
      fail "the buffer SRAMs are not at the east end of the spine"
    } else {
      pass "buffer SRAMs upright at the east end of the spine"
    }
  }

  # Clocks at the middle of the south edge
  foreach name {dsp_clk ahb_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set text [format "%s at x %.1f um of %.1f" $name $x $die_width]
    if {abs($x - $die_width / 2) > 0.1 * $die_width} { fail "$text, not at the middle" } else { pass $text }
  }

  # Keep-outs: no row and no cell within the row halo of a macro
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  if {$halo_x ne "" && $halo_y ne ""} {
    set intruders {}
    foreach inst $macros {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - round($halo_x * $dbu) + 1}]
      set x1 [expr {[$box xMax] + round($halo_x * $dbu) - 1}]
      set y0 [expr {[$box yMin] - round($halo_y * $dbu) + 1}]
      set y1 [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
      foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
          lappend intruders "row [$row getName] at [$inst getName]"
          break
        }
      }
    }
    if {[llength $intruders] > 0} {
      fail "[llength $intruders] macros have rows inside their halo: [lrange $intruders 0 4]"
    } else {
      pass "no row inside the $halo_x x $halo_y um halo of any macro"
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[n] through the SI and QN pins of its flip-flops
# (and, at the top, through the tile's own chain) to scan_out[n]
proc scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]]
}

# Buffers and inverters that repair put on the chain are passed through
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc next_stop {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stop [$output getNet]]
        }
      }
    } elseif {[scan_flop $inst] && $pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[[$inst getMaster] getName] eq "mlsd_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend stops [list tile $inst $chain]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend stops [list out $chain]
    }
  }
  return $stops
}

if {!$placed} {
  pass "scan chains are stitched after the first global placement and are checked on the placed design"
} else {
  set chains [dict get $chain_count $level]
  set in_chains 0
  set chained_flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain: scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended ""
    while {$ended eq ""} {
      set stops [next_stop $net]
      if {[llength $stops] != 1} {
        set ended "a net with [llength $stops] chain loads ([$net getName])"
        break
      }
      lassign [lindex $stops 0] kind target extra
      if {$kind eq "out"} {
        set ended [expr {$target == $chain ? "done" : "scan_out\[$target\]"}]
      } elseif {$kind eq "tile"} {
        set out [$target findITerm "scan_out\[$extra\]"]
        set net [$out getNet]
        set last "[$target getName] chain $extra"
        if {$net eq "NULL"} { set ended "[$target getName]/scan_out\[$extra\] open" }
      } else {
        if {[dict exists $chained_flops [$target getName]]} {
          set ended "a loop at [$target getName]"
          break
        }
        dict set chained_flops [$target getName] $chain
        incr length
        set last [$target getName]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} { set ended "[$target getName]/QN open" }
      }
    }
    if {$ended ne "done"} {
      fail "chain $chain does not reach scan_out\[$chain\]: it ends at $ended"
    } elseif {[string match *.meta* $last] || [string match *reset_sync* $last]} {
      fail "chain $chain ends on the synchronizer stage $last"
    } else {
      incr in_chains
    }
  }
  set loose 0
  foreach inst $cells {
    if {[scan_flop $inst] && ![dict exists $chained_flops [$inst getName]]} { incr loose }
  }
  set text "$in_chains of $chains chains run from scan_in to scan_out, with [dict size $chained_flops] flip-flops of this level"
  if {$in_chains != $chains} { fail $text } else { pass $text }
  if {$loose > 0} { fail "$loose scan flip-flops are in no chain" }
}

finish
