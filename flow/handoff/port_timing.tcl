set view $::env(PORT_VIEW)
set design $::env(DESIGN)
set tile_master mlsd_tile
set started [clock seconds]

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# Ports of the design as its netlist declares them
proc netlist_ports {path} {
  set ports {}
  set handle [open $path]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $::design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $handle
  if {[llength $ports] == 0} {
    error "Port timing: no ports of $::design in $path"
  }
  return $ports
}

switch $view {
  flat {
    # Every tile instance links the tile's netlist and reads its SPEF under its own name
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $design
    set tiles [get_cells * -filter "ref_name == $tile_master"]
    if {[llength $tiles] == 0} {
      error "Port timing: $design has no instance of $tile_master"
    }
    foreach tile $tiles {
      if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
        error "Port timing: [get_full_name $tile] holds no cells, so the tile's netlist did not link under it"
      }
    }
    proc read_parasitics {} {
      read_spef $::env(TOP_SPEF)
      foreach tile $::tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
      }
    }
    read_parasitics

    # Constraints as the view was written from, with the port drivers kept
    set ::env(SCAN_EN_FREE) 1
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_parasitics

    # A driver whose net has no load (a spare carry, an unused tie cell) has no parasitics in the
    # extraction and does not count
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated} $text -> partial]} {
      error "Port timing: report_parasitic_annotation gave no counts"
    }
    set unannotated {}
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]] +
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated] + $partial > 0} {
      error "Port timing: [llength $unannotated] loaded drivers unannotated and $partial partially, first [lrange $unannotated 0 4]"
    }
    puts "Port timing: every loaded net annotated"
    write_sdc -digits 4 $::env(PORT_SDC)
  }
  liberty {
    # A harness holds the design as one cell of its Liberty, each port wired to its own port
    set harness [file rootname $::env(TABLE)].harness.v
    set ports [netlist_ports $::env(TOP_NETLIST)]
    set handle [open $harness w]
    puts $handle "module ${design}_harness ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $handle "  $direction [string trim "$range $name"];"
    }
    puts $handle "  $design u_$design ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $harness
    link_design ${design}_harness
    if {[llength [get_lib_cells -quiet */$design]] == 0 || [llength [get_pins -quiet u_$design/*]] == 0} {
      error "Port timing: u_$design did not link to a Liberty cell"
    }

    # Clocks, case settings, drivers, loads, derates and output delays from the flat session's
    # written constraints, as an integrator would set them around the cell. The derates time
    # the model's delay arcs; its checks carry them from the session that wrote it. Output
    # delays lose their reference pins, which only the layout has.
    set handle [open $::env(PORT_SDC)]
    set text [read $handle]
    close $handle
    set text [string map [list "\\\n" " "] $text]
    set kept 0
    foreach line [split $text "\n"] {
      set command [lindex [split [string trim $line]] 0]
      if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                       set_driving_cell set_load set_output_delay set_input_transition set_timing_derate}} continue
      set line [regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {}]
      if {[regexp {get_pins|get_cells|get_lib_cells} $line]} continue
      eval $line
      incr kept
    }
    puts "Port timing: $kept port constraints from $::env(PORT_SDC)"

    # Input delays as the flat session resolved them
    set handle [open $::env(FLAT_TABLE)]
    gets $handle
    set delays 0
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] port direction check launch capture value external
      if {$direction ne "input" || $external eq "-"} continue
      set_input_delay -clock [get_clocks $launch] [expr {$check eq "setup" ? "-max" : "-min"}] -add_delay \
        $external [get_ports $port]
      incr delays
    }
    close $handle
    puts "Port timing: $delays input delays from $::env(FLAT_TABLE)"
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
  }
  default { error "Port timing: unknown view $view" }
}

# PORT REQUIREMENTS
# From the worst path of each port and check. An input's setup requirement is the time before
# the capturing edge by which it must arrive, and its hold requirement the time after the
# edge that it must stay. An output gives its clock-to-output, latest and earliest.
proc edge_lines {text} {
  return [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $text]
}

# The report of the least slack, where a port and register meet in several path groups
proc worst_report {text} {
  set worst ""
  set least ""
  foreach report [lrange [split [regsub -all {\nStartpoint:} "\n$text" "\x01Startpoint:"] "\x01"] 1 end] {
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack] && ($least eq "" || $slack < $least)} {
      set least $slack
      set worst $report
    }
  }
  return $worst
}

proc path_figures {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path_end [lindex $paths 0]
  set register [get_full_name [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
  if {$direction eq "input"} {
    set other [list -to [get_property $path_end endpoint]]
  } else {
    set other [list -from [get_property $path_end startpoint]]
  }
  with_output_to_variable text {
    report_checks $side $port {*}$other -path_delay $delay -format full -digits 3
  }
  set text [worst_report $text]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "Port timing: cannot read the $delay path of $port:\n$text"
  }

  # A path bounded by set_max_delay alone has no clock edge
  set edges [edge_lines $text]
  if {[llength $edges] < 6} {
    return [list none none - - $slack $register]
  }
  lassign $edges -> launch launch_clock -> capture capture_clock
  set external -
  if {$direction eq "input"} {
    if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\S*\s*input external delay} $text -> external_time]} {
      error "Port timing: no input delay on the path of $port:\n$text"
    }
    set external [expr {$external_time - $launch}]
    set span [expr {$capture - $launch}]
    if {$delay eq "max"} {
      set value [expr {$span - $external - $slack}]
    } else {
      set value [expr {$external - $slack - $span}]
    }
  } else {
    set value [expr {$arrival - $launch}]
  }
  return [list $launch_clock $capture_clock $value $external $slack $register]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set table [open $::env(TABLE) w]
puts $table [join {port direction check launch capture value external slack register} \t]
set timed 0
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  foreach {delay check} {max setup min hold} {
    set figures [path_figures $port $direction $delay]
    if {[llength $figures] == 0} {
      puts $table [join [list $name $direction $check - - - - - -] \t]
      lappend untimed "$name $check"
      continue
    }
    lassign $figures launch capture value external slack register
    puts $table [join [list $name $direction $check $launch $capture [expr {$value eq "-" ? "-" : [format %.2f $value]}] \
      [expr {$external eq "-" ? "-" : [format %.3f $external]}] [format %.2f $slack] $register] \t]
    incr timed
  }
}
close $table
puts "Port timing: $view view, $timed port checks timed, [llength $untimed] untimed ([join [lrange $untimed 0 9] {, }]), [expr {[clock seconds] - $started}] s"
