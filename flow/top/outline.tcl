proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no LEF gives the master $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc pitch_of {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$layer getPitch]) / $dbu}]
}

# MACROS
lassign [master_size mlsd_tile] tile_width tile_height
lassign [master_size fakeregfile_128x64] buffer_width buffer_height
lassign [master_size fakeram_256x64] log_width log_height

# GRIDS
set tech [[ord::get_db] getTech]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set dbu [$tech getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set m3_pitch [pitch_of M3]
set m4_pitch [pitch_of M4]
set m5_pitch [pitch_of M5]
set m6_pitch [pitch_of M6]
set m7_pitch [pitch_of M7]

# A tile keeps one M6 track in three free for the top
set reserved_pitch [expr {3 * $m6_pitch}]
set tile_x_grid [expr {9 * $m5_pitch}]        ;# 0.432 um, also eight sites

# Routing capacity per micron of a layer pair, with half the tracks left to
# local wiring, power and blockages
set usable 0.5
set horizontal_per_um [expr {$usable * (1 / $m4_pitch + 1 / $m6_pitch)}]
set vertical_per_um [expr {$usable * (1 / $m3_pitch + 1 / $m5_pitch + 1 / $m7_pitch)}]

# SPINE HEIGHT
# The spine is sized by its horizontal wires at two cuts. At the west column
# of the buffer SRAM row, the record for the four columns further east
# (4 x 80 write pins) and the first column's read word (64) cross; over the
# macros only M6 is free, the rest goes through the strips above and below.
set sram_row_wires 384
set over_sram [expr {floor($buffer_height / $m6_pitch) * $usable}]
set sram_strip [expr {max(0.0, $sram_row_wires - $over_sram) / 2 / $horizontal_per_um}]
set spine_for_sram [expr {$buffer_height + 2 * $sram_strip}]

# At the middle, the samples and decisions for columns 2 and 3 (201), the
# results of columns 0 and 1 (180), the levels (114) and control (50) cross.
# Buses along the rows may also take the tiles' reserved M6 tracks.
set middle_wires 545
set over_rows [expr {2 * floor($tile_height / $reserved_pitch) * $usable}]
set spine_for_middle [expr {max(0.0, $middle_wires - $over_rows) / $horizontal_per_um}]

# The log SRAM stands upright across the spine, with a row above and below
# it. Its pins are on M4, which runs along x, so the router reaches them only
# on an edge that runs along y.
set spine_for_log [expr {$log_height + 2 * $row_height}]
set spine_height [expr {max($spine_for_sram, $spine_for_middle, $spine_for_log)}]

# CHANNELS
# Channels between tiles hold no cells. The middle one carries the south
# edge's wires (about 190) north to the spine; all three are equal so that
# the columns keep one pitch.
set south_wires 190
set channel [snap_up [expr {$south_wires / $vertical_per_um}] $tile_x_grid]

# Tap insertion cuts the rows within this halo of a macro, which clears the
# channels of rows; they would be too short for tap cells anyway
set row_halo_x [snap_up [expr {$channel / 2}] $site_width]
set row_halo_y $row_height

# Buffer SRAM pins face west into a channel that takes the 144 write and
# read wires of one column, and the hold buffers on its inputs
set buffer_channel [snap_up [expr {144 / $vertical_per_um}] $tile_x_grid]

# Input registers (west) and readout logic (east) sit in full-height strips.
# Rows narrower than 14 um beside a macro get no tap cells, which sets their
# width beyond the row halo.
set strip_width [snap_up [expr {14.0 + $row_halo_x}] $site_width]

# Pins need no ring, only room for their vias outside the tiles
set core_margin [snap_up 1.0 $row_height]

# DIE AND TILE POSITIONS
set core_x0 [snap_up $core_margin $site_width]
set core_y0 $core_margin
set column_x {}
set x [snap_up [expr {$core_x0 + $strip_width}] $tile_x_grid]
for {set column 0} {$column < 4} {incr column} {
  lappend column_x $x
  set x [snap_up [expr {$x + $tile_width + $channel}] $tile_x_grid]
}
set max_channel 10.0
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  set gap [expr {$right - $left - $tile_width}]
  if {$gap > $max_channel + 1e-6} {
    error [format "outline: the channel at x %.3f um is %.3f um wide, more than %.1f um" \
      [expr {$left + $tile_width}] $gap $max_channel]
  }
  puts [format "outline: channel at x %8.3f  %8.3f um" [expr {$left + $tile_width}] $gap]
}
set rows_right [expr {[lindex $column_x 3] + $tile_width}]
set core_x1 [expr {[snap_up [expr {$rows_right + $strip_width - $core_x0}] $site_width] + $core_x0}]

# Both rows start on a multiple of three M6 tracks: the tile's die height
# maps its track grid onto itself under MX, and its reserved set with it
set south_y [snap_up $core_y0 $reserved_pitch]
set spine_y0 [expr {$south_y + $tile_height}]
set north_y [snap_up [expr {$spine_y0 + $spine_height}] $reserved_pitch]
set north_top [expr {$north_y + $tile_height}]
set spine_y1 $north_y
set core_y1 [expr {[snap_up [expr {$north_top - $core_y0}] $row_height] + $core_y0}]

set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]

# SRAM POSITIONS
# Each SRAM's pins lie one track offset above multiples of the M4 pitch from
# its origin, as the platform's M4 tracks do from the die's, so the origins
# are put on multiples of the M4 pitch.
# Five buffer columns at the east end of the spine, each behind its pin channel
set buffer_pitch [expr {$buffer_channel + $buffer_width}]
set buffer_x0 [expr {$rows_right - 5 * $buffer_pitch + $buffer_channel}]
set buffer_y [snap_up [expr {($spine_y0 + $spine_y1 - $buffer_height) / 2}] $m4_pitch]

# Log SRAM upright at the east end of the west column, its pins facing east
# (MY). Only M6 passes over it, and the spine carries least there: about 500
# horizontal nets against over 1,000 at the middle in a first global route.
set log_x [expr {floor(([lindex $column_x 0] + $tile_width - $log_width) / $tile_x_grid + 1e-6) * $tile_x_grid}]
set log_y [snap_up [expr {($spine_y0 + $spine_y1 - $log_height) / 2}] $m4_pitch]

foreach name {tile_width tile_height spine_height spine_for_sram spine_for_middle spine_for_log channel
              buffer_channel strip_width die_width die_height} {
  puts [format "outline: %-18s %8.3f um" $name [set $name]]
}
