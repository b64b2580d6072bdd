# HOLD CELLS BY PATH
# Each hold cell is counted by the worst hold path through it: into a scan input, behind an
# input port, from or into a tile or an SRAM, or between registers, and there by the clock gates
# above the two registers. A copy of a gate carries the gate's name with a number behind it.
# Given the DEF of an earlier stage, the cells that it already holds are counted apart.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
switch -glob -- $parasitics {
  "" { estimate_parasitics -placement }
  *.guide {
    read_guides $parasitics
    estimate_parasitics -global_routing
  }
  default { read_spef $parasitics }
}
set block [ord::get_db_block]

# Hold cells of the earlier stage
set earlier {}
if {[info exists ::env(EARLIER_DEF)] && $::env(EARLIER_DEF) ne ""} {
  set handle [open $::env(EARLIER_DEF)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+- (hold[0-9]+) } $line -> name]} {
      dict set earlier $name 1
    }
  }
  close $handle
}

# The clock gate above a register, or "none" where the register hangs on the free tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return none
}

proc register_of {pin} {
  return [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
}

# Tiles and SRAMs by their master, registers by the gates above them
proc macro_of {inst} {
  set master [$inst getMaster]
  if {![$master isBlock]} { return "" }
  return [expr {[$master getName] eq "mlsd_tile" ? "a tile" : "an SRAM"}]
}

proc clock_net_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}

proc hold_group {start end} {
  if {[get_property $start is_port]} {
    return "behind input port [regsub {\[[0-9]+\]$} [get_full_name $start] {}]"
  }
  if {[get_property $end is_port]} {
    return "ahead of output port"
  }
  set launch_inst [register_of $start]
  set capture_inst [register_of $end]
  if {[macro_of $launch_inst] ne ""} {
    return "from [macro_of $launch_inst]"
  }
  if {[macro_of $capture_inst] ne ""} {
    return "into [macro_of $capture_inst]"
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    if {[clock_net_of $launch_inst] eq [clock_net_of $capture_inst]} {
      return "scan hop, one clock net"
    }
    return "scan hop, two clock nets"
  }
  if {[string match ICG* [get_property [get_property $end instance] ref_name]]} {
    return "into a clock gate"
  }
  set launch [clock_gate_of $launch_inst]
  set capture [clock_gate_of $capture_inst]
  if {$launch eq "none" && $capture eq "none"} {
    return "register to register, free tree"
  }
  if {$launch eq $capture} {
    return "register to register, same gate"
  }
  if {[regsub {_[0-9]+$} $launch {}] eq [regsub {_[0-9]+$} $capture {}]} {
    return "register to register, copies of one gate"
  }
  dict incr ::pairs "[regsub {_[0-9]+$} $launch {}] > [regsub {_[0-9]+$} $capture {}]"
  return "register to register, other gate"
}

set counts [dict create]
set pairs [dict create]
foreach cell [get_cells hold*] {
  set stage [expr {[dict exists $earlier [get_full_name $cell]] ? "earlier" : "this"}]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set path [lindex [find_timing_paths -through $input -path_delay min] 0]
  if {$path eq ""} {
    dict incr counts "no hold path|$stage"
    continue
  }
  dict incr counts "[hold_group [get_property $path startpoint] [get_property $path endpoint]]|$stage"
}

set report [open $::env(REPORT) w]
puts $report [format "%-44s %8s %8s %8s" group earlier "this" cells]
set groups [lsort -unique [lmap key [dict keys $counts] { lindex [split $key |] 0 }]]
set totals {earlier 0 this 0}
foreach group [concat $groups total] {
  set row {}
  foreach stage {earlier this} {
    if {$group eq "total"} {
      lappend row [dict get $totals $stage]
    } elseif {[dict exists $counts "$group|$stage"]} {
      lappend row [dict get $counts "$group|$stage"]
      dict incr totals $stage [dict get $counts "$group|$stage"]
    } else {
      lappend row 0
    }
  }
  puts $report [format "%-44s %8d %8d %8d" $group {*}$row [tcl::mathop::+ {*}$row]]
}
puts $report "\nRegister to register between gates, launch gate > capture gate, largest first\n"
foreach {pair count} [lsort -integer -decreasing -stride 2 -index 1 $pairs] {
  puts $report [format "%6d  %s" $count $pair]
}
close $report
