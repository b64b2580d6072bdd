source [file join [file dirname [info script]] tracks.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# M6 RESERVATION
# A routing blockage of one wire's width covers each reserved track from edge to edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set reserved [reserved_m6_tracks]
foreach y $reserved {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
}
set report [open $::env(REPORTS_DIR)/m6_reserved.txt w]
puts $report [format "reserved M6 tracks %d, pitch %.3f um, first at %.3f um, last at %.3f um, die height %.3f um" \
  [llength $reserved] [expr {double([lindex $reserved 1] - [lindex $reserved 0]) / $dbu}] \
  [expr {double([lindex $reserved 0]) / $dbu}] [expr {double([lindex $reserved end]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]
close $report

# SCAN FLIP-FLOPS
swap_scan_flops scan_en
