set view $::env(FLAT_VIEW)
set tile_master mlsd_tile
set started [clock seconds]

# LIBRARIES AND NETLISTS
# The flat view links the tile's own netlist under every tile instance. The top's view reads the
# tile's Liberty, which comes in TIMING_LIBS.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
switch $view {
  flat {
    read_verilog $::env(TILE_NETLIST)
  }
  liberty {}
  default { error "Flat timing: unknown view $view" }
}
read_verilog $::env(TOP_NETLIST)
link_design pam4_mlsd

set tiles [get_cells * -filter "ref_name == $tile_master"]
if {[llength $tiles] == 0} {
  error "Flat timing: the top has no instance of $tile_master"
}
if {$view eq "flat"} {
  foreach tile $tiles {
    if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
      error "Flat timing: [get_full_name $tile] holds no cells, so the tile's netlist did not link under it"
    }
  }
}

# PARASITICS
# Read again after the constraints, because a net whose load the SDC changes keeps the model
# reduced while the constraints were read.
# The crosstalk bound reads coupling at twice its value in late delays and at none in early
# ones. Its late files also carry the coupling over the tiles as ground capacitance.
set bound [expr {[info exists ::env(BOUND)] && $::env(BOUND)}]
proc read_parasitics {} {
  global view tiles bound
  if {$bound} {
    read_spef -max -coupling_reduction_factor 2 $::env(TOP_SPEF_LATE)
    read_spef -min -coupling_reduction_factor 0 $::env(TOP_SPEF)
  } else {
    read_spef $::env(TOP_SPEF)
  }
  if {$view eq "flat"} {
    foreach tile $tiles {
      if {$bound} {
        read_spef -max -coupling_reduction_factor 2 -path [get_full_name $tile] $::env(TILE_SPEF_LATE)
        read_spef -min -coupling_reduction_factor 0 -path [get_full_name $tile] $::env(TILE_SPEF)
      } else {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
      }
    }
  }
}

read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# Early and late derates, recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

read_parasitics

set report [open $::env(REPORT) w]
set figures [open $::env(FIGURES) w]
set failures {}
puts $report "Flat timing: mode $::env(MODE), corner $::env(CORNER), view $view"
puts $report "Top netlist $::env(TOP_NETLIST), SPEF $::env(TOP_SPEF)"
if {$view eq "flat"} {
  puts $report "Tile netlist $::env(TILE_NETLIST), SPEF $::env(TILE_SPEF), read under [llength $tiles] instances"
}
if {$bound} {
  puts $report "Crosstalk bound: coupling x2 in late delays ($::env(TOP_SPEF_LATE), $::env(TILE_SPEF_LATE)), x0 in early delays"
}
set judged [expr {[info exists ::env(JUDGE)] ? $::env(JUDGE) : "setup hold"}]
puts $report "Judged: $judged"
puts $report "SDC $::env(SDC)"
puts $report "[llength [get_cells -hierarchical * -filter is_hierarchical==false]] leaf instances\n"
puts $figures "tiles\t[llength $tiles]"

# ANNOTATION
# A driver whose net has no load (an adder's unused carry, a spare tie cell) has no parasitics
# in the extraction and does not count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $text] != 2} {
  error "Flat timing: report_parasitic_annotation gave no counts"
}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    error "Flat timing: cannot read the unannotated driver '$name'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend unannotated $name
  }
}
regexp {Found (\d+) partially unannotated} $text -> partial
puts $report "Parasitics: [llength $unannotated] drivers of loaded nets unannotated, $partial partially"
foreach name [lrange $unannotated 0 19] {
  puts $report "  $name"
}
puts $figures "unannotated\t[llength $unannotated]"
puts $figures "partially_unannotated\t$partial"
if {[llength $unannotated] + $partial > 0} {
  lappend failures "[expr {[llength $unannotated] + $partial}] drivers unannotated"
}

# CONSTRAINED
# An input without an input delay passes when a set_max_delay times its paths, as the
# asynchronous resets have.
with_output_to_variable text {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set unconstrained 0
set section ""
set excused {}
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*input ports missing set_input_delay*" $section]} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
    if {[llength $paths] > 0} {
      lappend excused $name
      continue
    }
  }
  if {$section eq ""} {
    puts $report "Constraint check: $name"
  } else {
    puts $report "Unconstrained: $section $name"
  }
  incr unconstrained
}
puts $report "Constraints: $unconstrained unconstrained items, inputs bounded by set_max_delay alone: [join $excused {, }]"
puts $figures "unconstrained\t$unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained findings of the constraint check"
}

# CLOCK ARRIVALS
# The port budgets count from the mean arrival over the registers that the timer sees as leaf
# cells, which in the flat view includes every tile register.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set mean [mean_clock_arrival $name]
  puts $report [format "Mean arrival of %s: %.1f ps" $name $mean]
  puts $figures "mean_arrival_$name\t[format %.1f $mean]"
}
puts $report ""

# SLACK
proc slack_summary {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    return [list - 0.0 0]
  }
  return [list [get_property [lindex $worst 0] slack] $tns [llength $ends]]
}

puts $report [format "%-6s %10s %12s %8s" check wns tns failing]
foreach {delay check} {max setup min hold} {
  lassign [slack_summary $delay] wns tns count
  if {$wns eq "-"} {
    puts $report [format "%-6s %10s %12.1f %8d" $check - $tns $count]
    lappend failures "no $check path is timed"
    continue
  }
  puts $report [format "%-6s %10.1f %12.1f %8d" $check $wns $tns $count]
  puts $figures "${check}_wns\t[format %.1f $wns]"
  puts $figures "${check}_tns\t[format %.1f $tns]"
  puts $figures "${check}_failing\t$count"
  if {$wns < 0 && $check in $judged} {
    lappend failures "$check [format %.1f $wns] ps"
  }
}

# WORST PATHS BY LEVEL
# Ends inside a tile, and ends at the top (its registers, macros and output ports).
if {$view eq "flat"} {
  set tile_ends {}
  set top_ends [all_outputs]
  foreach pin [all_registers -data_pins] {
    if {[string match u_tile_* [get_full_name $pin]]} {
      lappend tile_ends $pin
    } else {
      lappend top_ends $pin
    }
  }
  foreach {level ends} [list tile $tile_ends top $top_ends] {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -to $ends -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
      puts $report "\nWorst $check paths ending in the $level (slack ps, start -> end)"
      foreach path_end $paths {
        puts $report [format "%10.1f  %s -> %s" [get_property $path_end slack] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
      if {[llength $paths] > 0} {
        puts $figures "${level}_${check}\t[format %.1f [get_property [lindex $paths 0] slack]]"
      }
    }
  }
  puts $report ""
}

# ACROSS THE TILE BOUNDARY
# Into a tile runs through its data inputs, out of it through its outputs. The clock pin is
# left out, since every path inside a tile passes it.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != dsp_clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

proc path_line {path_end} {
  format "%10.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    puts $report "\nWorst $check paths [string map {_ " "} $direction] the tiles (slack ps, start -> end)"
    if {[llength $paths] == 0} {
      puts $report "  none"
      lappend failures "no $check path [string map {_ " "} $direction] the tiles"
      continue
    }
    foreach path_end $paths {
      puts $report [path_line $path_end]
    }
    puts $figures "${direction}_${check}\t[format %.1f [get_property [lindex $paths 0] slack]]"
  }
}

# SLACK AT EACH TILE PIN
# The worst path through each boundary pin, for a comparison pin by pin with the other view.
set pin_table [open $::env(PIN_SLACKS) w]
foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
  foreach pin $pins {
    set row [list $direction [get_full_name $pin]]
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend row -
      } else {
        lappend row [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $pin_table [join $row \t]
  }
}
close $pin_table

# WORST PATHS IN FULL
foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
    }
    puts $report "\n$text"
  }
}
with_output_to_variable text { report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 1 }
puts $report "\n$text"

# NETS OF FAILING PATHS
# The top's nets on the judged paths that fail, for the wiring fixes of the metal-only ECO.
if {[info exists ::env(PATH_NETS)]} {
  set names [dict create]
  foreach {delay check} {max setup min hold} {
    if {$check ni $judged} continue
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 200 -endpoint_path_count 3] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        set name [get_full_name $net]
        if {![string match u_tile_* $name]} {
          dict set names $name $check
        }
      }
    }
  }
  set nets_file [open $::env(PATH_NETS) w]
  dict for {name check} $names {
    puts $nets_file "$name $check"
  }
  close $nets_file
}

# VERDICT
set seconds [expr {[clock seconds] - $started}]
puts $figures "seconds\t$seconds"
close $figures
if {[llength $failures] == 0} {
  puts $report "flat_timing: PASS ($seconds s)"
} else {
  puts $report "flat_timing: FAIL: [join $failures {, }] ($seconds s)"
}
close $report
if {$view eq "flat" && [llength $failures] > 0} {
  exit 1
}
