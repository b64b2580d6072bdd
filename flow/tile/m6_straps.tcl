source [file join [file dirname [info script]] tracks.tcl]

# M6 STRAPS
# Each VDD and VSS pair takes the two free tracks between two reserved tracks, at minimum width,
# so that both keep minimum spacing to the reserved tracks. pdngen makes no via from such a
# narrow strap to the wide M5 straps, so straps, vias and pins are drawn here. One pair in every
# fourteen gaps (2.688 um), from the first gap that the M5 straps cover.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set half_width [expr {[$m6 getWidth] / 2}]
set track_pitch [$m6 getPitch]
set reserved [reserved_m6_tracks]
set gaps_per_pair 14

# M5 straps of each net, by their x span, and the height that all of them cover
set m5_straps {}
set m5_bottom [$core yMin]
set m5_top [$core yMax]
foreach name {VDD VSS} {
  set spans {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        lappend spans [list [$box xMin] [$box xMax]]
        set m5_bottom [expr {max($m5_bottom, [$box yMin])}]
        set m5_top [expr {min($m5_top, [$box yMax])}]
      }
    }
  }
  dict set m5_straps $name [lsort -unique $spans]
}
set via_reach [[$via getBBox] yMax]

set pairs 0
set first [lsearch -integer -sorted -bisect $reserved [expr {$m5_bottom - $track_pitch + $via_reach}]]
for {set index [expr {$first + 1}]} {$index < [llength $reserved] - 1} {incr index $gaps_per_pair} {
  set gap_bottom [lindex $reserved $index]
  if {$gap_bottom + 2 * $track_pitch + $via_reach > $m5_top} break
  foreach name {VDD VSS} track {1 2} {
    set net [$block findNet $name]
    set y [expr {$gap_bottom + $track * $track_pitch}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    foreach span [dict get $m5_straps $name] {
      lassign $span left right
      set middle [expr {($left + $right) / 2}]
      foreach x [list [expr {$middle - 30}] [expr {$middle + 30}]] {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }

    # Supply pin on the strap
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INOUT
      $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
      $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    $pin setPlacementStatus FIRM
  }
  incr pairs
}
puts "Grid: $pairs VDD and VSS pairs of M6 straps"

# STRAPS OFF THE RESERVED TRACKS
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      foreach y $reserved {
        if {$y + $clearance > [$box yMin] && $y - $clearance < [$box yMax]} {
          error "Grid: $name strap at [$box yMin] to [$box yMax] lies too near reserved M6 track $y"
        }
      }
    }
  }
}

# GRID CONNECTED
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
