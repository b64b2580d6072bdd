set tile_master mlsd_tile
set started [clock seconds]

# LIBRARIES, NETLISTS AND PARASITICS
# As the crosstalk bound reads them: every tile's netlist under its instance, coupling at twice
# its value in late delays with the coupling over the tiles as ground, and at none in early ones.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pam4_mlsd

set tiles [get_cells * -filter "ref_name == $tile_master"]
if {[llength $tiles] == 0} {
  error "Edge paths: the top has no instance of $tile_master"
}

proc read_parasitics {} {
  global tiles
  read_spef -max -coupling_reduction_factor 2 $::env(TOP_SPEF_LATE)
  read_spef -min -coupling_reduction_factor 0 $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -max -coupling_reduction_factor 2 -path [get_full_name $tile] $::env(TILE_SPEF_LATE)
    read_spef -min -coupling_reduction_factor 0 -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

read_parasitics

# PATHS
# Each line of the list names the check, the startpoint and the endpoint. A register startpoint
# is given by its output pin, as the bound's reports print it, and timed from its instance.
proc path_object {name side} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "Edge paths: no pin or port $name"
  }
  if {$side eq "from"} {
    return [get_cells -of_objects $pin]
  }
  return $pin
}

set list [open $::env(PATHS)]
set report [open $::env(REPORT) w]
puts $report "Edge paths: corner $::env(CORNER), SDC $::env(SDC)"
puts $report "Top netlist $::env(TOP_NETLIST), SPEF $::env(TOP_SPEF), late $::env(TOP_SPEF_LATE)"
puts $report "Tile netlist $::env(TILE_NETLIST), SPEF $::env(TILE_SPEF), late $::env(TILE_SPEF_LATE)"
set count 0
while {[gets $list line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  lassign $line check from to
  switch $check {
    setup { set delay max }
    hold { set delay min }
    default { error "Edge paths: unknown check '$check' in $::env(PATHS)" }
  }
  set start [path_object $from from]
  set end [path_object $to to]
  if {[llength [find_timing_paths -from $start -to $end -path_delay $delay]] == 0} {
    error "Edge paths: no $check path from $from to $to"
  }
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay $delay -format full_clock_expanded \
      -fields {input_pins net cap slew} -digits 2
  }
  puts $report "\nPATH $check $from $to"
  puts $report $text
  incr count
}
close $list

if {$count == 0} {
  error "Edge paths: $::env(PATHS) names no path"
}
puts $report "edge_paths: $count paths ([expr {[clock seconds] - $started}] s)"
close $report
