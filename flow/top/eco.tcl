read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTING SETTINGS
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] global_route.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return ""
}

# The port that a net comes from through buffers and inverters, and whether it is inverted
proc port_source {net} {
  set inverted 0
  while {$net ne "" && $net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $driver]
    } elseif {[regexp {^INV} $master]} {
      set net [input_net $driver]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return ""
}

# RESET BYPASS MULTIPLEXERS
# Synthesis builds the scan bypass of each reset synchronizer as an OA222 that adds the consensus
# term of the reset and the synchronized reset. With scan_mode held low that term still joins the
# raw reset port to the whole domain, which the sign-off crossing check refuses. Each such OA222
# becomes an AO22 of the same function without the term.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

set touched {}
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^OA222x([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} continue
  set terms {}
  foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
    lappend terms [lmap pin $pair { [$inst findITerm $pin] getNet }]
  }
  # In a product of sums, the data beside scan_mode passes while scan_mode is low, and the
  # data beside its inverse while it is high.
  set beside_mode ""
  set beside_inverse ""
  foreach term $terms {
    foreach net $term other [lreverse $term] {
      switch -- [port_source $net] {
        {scan_mode 0} { set beside_mode [list $net $other] }
        {scan_mode 1} { set beside_inverse [list $net $other] }
      }
    }
  }
  if {$beside_mode eq "" || $beside_inverse eq ""} continue
  lassign $beside_mode mode low_data
  lassign $beside_inverse mode_inverse high_data
  set consensus 0
  foreach term $terms {
    if {[lsort [lmap net $term { $net getName }]] eq [lsort [list [$high_data getName] [$low_data getName]]]} {
      set consensus 1
    }
  }
  if {!$consensus} continue

  set output [[$inst findITerm Y] getNet]
  set location [$inst getLocation]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set mux [odb::dbInst_create $block [$db findMaster AO22x${drive}_$flavour] $name]
  foreach {pin net} [list A1 $mode A2 $high_data B1 $mode_inverse B2 $low_data Y $output] {
    [$mux findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  $mux setLocation {*}$location
  $mux setPlacementStatus PLACED
  puts "ECO: $name, the bypass of [[driver_of $low_data] getName], is now AO22x${drive}_$flavour"
  incr replaced
}
if {$replaced == 0} {
  error "ECO: no reset bypass multiplexer with a consensus term was found"
}

# GRADE
# A grade's own changes, which add the nets that they route again to touched
if {[info exists ::env(ECO_GRADE_SCRIPT)] && $::env(ECO_GRADE_SCRIPT) ne ""} {
  source $::env(ECO_GRADE_SCRIPT)
}

# PLACEMENT AND ROUTING
detailed_placement
check_placement -verbose
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement [dict keys $fill_masters]
check_placement -verbose
global_connect
write_db $::env(ECO_ODB)
