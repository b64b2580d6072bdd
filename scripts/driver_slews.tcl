set started [clock seconds]
set design $::env(DESIGN)

proc stop {message} {
  error "Driver slews: $message"
}

# An unconnected pin gives the net NULL.
proc connected_net {object} {
  set net [get_nets -quiet -of_objects $object]
  if {$net eq "NULL"} {
    return {}
  }
  return $net
}

# LIBRARIES AND NETLIST
# A master in no Liberty links as an empty box with only a warning, so every master is looked up.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
set_cmd_units -time ps

set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr masters [get_property $cell ref_name]
}
if {[dict size $masters] == 0} {
  stop "$design in $::env(NETLIST) has no cells"
}
set unknown {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unknown "$master ($count)"
  }
}
if {[llength $unknown] > 0} {
  stop "$design in $::env(NETLIST) does not link: [llength $unknown] masters in no Liberty: [join [lrange $unknown 0 9] {, }]"
}

# PARASITICS AND CONSTRAINTS
# As in flat timing: the SPEF is read again after the constraints, and clocks are propagated.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

# ANNOTATION
# A driver whose net has no load has no parasitics in the extraction and does not count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $text -> count] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
  stop "report_parasitic_annotation gave no counts"
}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    stop "cannot read the unannotated driver '$name'"
  }
  set net [connected_net $object]
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + $partial > 0} {
  stop "[llength $unannotated] drivers of loaded nets unannotated and $partial partially in $::env(SPEF): [join [lrange $unannotated 0 9] {, }]"
}

# CONSTANTS
# The timer gives no transition at a pin that the mode holds, a tie cell's or one behind a case
# analysis. Such a driver is written with - for its slew.
proc logic_value {pin} {
  with_output_to_variable text { report_constant $pin }
  set lines [lsearch -all -inline -not -exact [split $text \n] ""]
  if {[llength $lines] != 1 || ![regexp {^\S+ ([01X])( case=\S+)?$} [lindex $lines 0] -> value]} {
    stop "unparsed report_constant of [get_full_name $pin]: [string map {\n |} [string trim $text]]"
  }
  return $value
}

# SLEWS
# The fastest edge of each driving pin: the least of rise and fall, early and late.
set drivers [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]]
set path $::env(SLEWS)
set partial_path $path.partial
set table [open $partial_path w]
puts $table "# corner $::env(CORNER), netlist $::env(NETLIST), SPEF $::env(SPEF), SDC $::env(SDC)"
set written 0
set held 0
set unconnected 0
set untimed {}
foreach pin $drivers {
  if {[llength [connected_net $pin]] == 0} {
    incr unconnected
    continue
  }
  set slews {}
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    lappend slews [get_property $pin $property]
  }
  set fastest [tcl::mathfunc::min {*}$slews]
  set name [get_full_name $pin]
  if {$fastest > 0} {
    puts $table [format "%s\t%.3f" $name $fastest]
  } elseif {[logic_value $pin] ne "X"} {
    puts $table "$name\t-"
    incr held
  } else {
    lappend untimed $name
    continue
  }
  incr written
}
close $table
if {[llength $untimed] > 0} {
  file delete $partial_path
  stop "no transition at [llength $untimed] driving pins that no constant holds: [join [lrange $untimed 0 9] {, }]"
}
if {$written == 0} {
  file delete $partial_path
  stop "no driving pin of $design to write"
}
file rename -force $partial_path $path
puts "Driver slews: $written driving pins of $design at $::env(CORNER), $held of them held constant, $unconnected unconnected left out, to $path ([expr {[clock seconds] - $started}] s)"
