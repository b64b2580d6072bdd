source [file join [file dirname [info script]] .. common scan.tcl]

# CELL AREA
# Each flip-flop counts at the size of the scan flip-flop that replaces it after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# SITE AND TRACKS
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set m6_pitch [expr {double([[[ord::get_db_tech] findLayer M6] getPitch]) / $dbu}]
# The platform's M6 tracks start a quarter pitch above the die edge. A die height of an odd
# number of half pitches maps every track onto another under MX.
set m6_origin [expr {$m6_pitch / 4}]

# OUTLINE
# The die is TILE_ASPECT times as wide as high. The core lies four rows inside it, on whole
# rows and sites, and holds the cell area at TILE_UTILIZATION. The smallest such die is taken:
# the search starts from a die whose whole area would just hold the core.
set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set margin [expr {4 * $row}]
set core_needed [expr {$cell_area / $utilization}]
set start [expr {sqrt($core_needed / $aspect)}]
set tracks [expr {int(floor(($start - 2 * $m6_origin) / $m6_pitch))}]
while 1 {
  set die_height [expr {2 * $m6_origin + $tracks * $m6_pitch}]
  set die_width [expr {$aspect * $die_height}]
  set rows [expr {int(floor(($die_height - 2 * $margin) / $row + 1e-9))}]
  set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width + 1e-9))}]
  set core_height [expr {$rows * $row}]
  set core_width [expr {$sites * $site_width}]
  if {$core_height * $core_width >= $core_needed} break
  incr tracks
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cell area %.1f um2 with scan, core %.1f um2 needed at %.0f%%" \
  $cell_area $core_needed [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um (%d rows, %d sites), %.1f%% used" \
  $core_width $core_height $rows $sites [expr {100 * $cell_area / $core_width / $core_height}]]
puts [format "Outline: die %.3f x %.3f um" $die_width $die_height]
