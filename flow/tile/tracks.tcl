# RESERVED M6 TRACKS
# One M6 track in three is left free for the top's buses over the tile. The die height maps the
# track grid onto itself under MX, and the reserved set is chosen to do the same, so a tile in
# either row keeps the same top tracks free when its origin lies on a multiple of three tracks.
proc reserved_m6_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  set tracks [$grid getGridY]
  set die [$block getDieArea]
  if {[lindex $tracks 0] - [$die yMin] != [$die yMax] - [lindex $tracks end]} {
    error "M6 tracks: the grid is not symmetric in the die, so MX would move the reserved tracks"
  }
  set last [expr {[llength $tracks] - 1}]
  set phase [expr {(2 * $last) % 3}]
  set reserved {}
  for {set index $phase} {$index <= $last} {incr index 3} {
    lappend reserved [lindex $tracks $index]
  }
  return $reserved
}
