# Writes a LEF for mlsd_tile from its synthesized netlist, with the outline,
# pins and reserved M6 tracks that the tile's own floorplan scripts give it.
# It stands in at the top until the tile's abstract exists.

foreach name {TILE_NETLIST TILE_ESTIMATE_LEF PLATFORM_DIR TILE_FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tile_estimate: $name is not set"
  }
}
if {![file exists $::env(TILE_NETLIST)]} {
  error "tile_estimate: no synthesized tile netlist at $::env(TILE_NETLIST)"
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_verilog $::env(TILE_NETLIST)
link_design mlsd_tile

# TILE FLOORPLAN
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(TILE_UTILIZATION) 0.54
set ::env(TILE_ASPECT) 2
source $::env(TILE_FLOW_DIR)/outline.tcl
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(TILE_FLOW_DIR)/pins.tcl
source $::env(TILE_FLOW_DIR)/tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_width [expr {double([$m6 getWidth]) / $dbu}]
set m6_spacing [expr {double([$m6 getSpacing]) / $dbu}]
set reserved [lmap y [reserved_m6_tracks] { expr {double($y) / $dbu} }]

set out [open $::env(TILE_ESTIMATE_LEF) w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO mlsd_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mlsd_tile 0 0 ;"
puts $out [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

# SIGNAL PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
  set use [expr {$name eq "dsp_clk" ? "CLOCK" : "SIGNAL"}]
  puts $out "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

# SUPPLY STRAPS
# Every 28th gap between reserved tracks holds an M6 strap, VDD and VSS in turn
set gaps {}
foreach low [lrange $reserved 0 end-1] high [lrange $reserved 1 end] {
  lappend gaps [list [expr {$low + $m6_width / 2 + $m6_spacing}] [expr {$high - $m6_width / 2 - $m6_spacing}]]
}
foreach net {VDD VSS} first {0 14} {
  set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set index $first} {$index < [llength $gaps]} {incr index 28} {
    lassign [lindex $gaps $index] low high
    puts $out [format "        RECT 0.000 %.3f %.3f %.3f ;" $low $width $high]
  }
  puts $out "    END\n  END $net"
}

# OBSTRUCTIONS
# M1 to M5 are the tile's own, apart from the pin ends at the north edge;
# on M6 only the reserved tracks stay open
set pin_depth 0.3
puts $out "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $out [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $out [format "    LAYER M5 ;\n      RECT 0.000 0.000 %.3f %.3f ;" $width [expr {$height - $pin_depth}]]
puts $out "    LAYER M6 ;"
set clearance [expr {$m6_width / 2 + $m6_spacing}]
puts $out [format "      RECT 0.000 0.000 %.3f %.3f ;" $width [expr {[lindex $reserved 0] - $clearance}]]
foreach gap $gaps {
  puts $out [format "      RECT 0.000 %.3f %.3f %.3f ;" [lindex $gap 0] $width [lindex $gap 1]]
}
puts $out [format "      RECT 0.000 %.3f %.3f %.3f ;" [expr {[lindex $reserved end] + $clearance}] $width $height]
puts $out "  END\nEND mlsd_tile\n\nEND LIBRARY"
close $out
puts [format "tile_estimate: %.3f x %.3f um, %d reserved M6 tracks" $width $height [llength $reserved]]
