# HOLD CELLS BY PATH
# Each hold cell is counted by the worst hold path through it: into a scan input, behind an
# input port, or between registers, and there by the clock gates above the two registers. A
# copy of a gate carries the gate's name with a number behind it.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC)
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  read_spef $::env(PARASITICS)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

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

set counts [dict create]
set pairs [dict create]
foreach cell [get_cells hold*] {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set path [lindex [find_timing_paths -through $input -path_delay min] 0]
  if {$path eq ""} {
    dict incr counts "no hold path"
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    dict incr counts "behind input port [regsub {\[[0-9]+\]$} [get_full_name $start] {}]"
  } elseif {[get_property $end is_port]} {
    dict incr counts "ahead of output port"
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    dict incr counts "scan hop"
  } elseif {[string match ICG* [get_property [get_property $end instance] ref_name]]} {
    dict incr counts "into a clock gate"
  } else {
    set launch [clock_gate_of [register_of $start]]
    set capture [clock_gate_of [register_of $end]]
    if {$launch eq $capture} {
      dict incr counts "register to register, same gate"
    } elseif {[regsub {_[0-9]+$} $launch {}] eq [regsub {_[0-9]+$} $capture {}]} {
      dict incr counts "register to register, copies of one gate"
    } else {
      dict incr counts "register to register, other gate"
      dict incr pairs "[regsub {_[0-9]+$} $launch {}] > [regsub {_[0-9]+$} $capture {}]"
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-44s %6s" group cells]
set total 0
foreach group [lsort [dict keys $counts]] {
  puts $report [format "%-44s %6d" $group [dict get $counts $group]]
  incr total [dict get $counts $group]
}
puts $report [format "%-44s %6d" total $total]
puts $report "\nRegister to register between gates, launch gate > capture gate, largest first\n"
foreach {pair count} [lsort -integer -decreasing -stride 2 -index 1 $pairs] {
  puts $report [format "%6d  %s" $count $pair]
}
close $report
