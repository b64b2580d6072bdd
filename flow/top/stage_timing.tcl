source [file join [file dirname [info script]] .. tile stage_timing.tcl]

# SETUP BY START POINT
# Functional mode holds scan_en low, so no failing path may start there. The failing endpoints
# are summed with those from scan_en apart, which shows it.
set scan_enable {count 0 worst 0.0 tns 0.0}
set other {count 0 worst 0.0 tns 0.0}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  if {[get_full_name [get_property $path_end startpoint]] eq "scan_en"} {
    set kind scan_enable
  } else {
    set kind other
  }
  dict incr $kind count
  dict set $kind worst [expr {min([dict get [set $kind] worst], $slack)}]
  dict set $kind tns [expr {[dict get [set $kind] tns] + $slack}]
}
set handle [open $report a]
puts $handle "\nFailing setup endpoints (ps)\n"
puts $handle [format "%-24s %8s %10s %12s" start endpoints worst tns]
puts $handle [format "%-24s %8d %10.1f %12.1f" "scan_en" {*}[dict values $scan_enable]]
puts $handle [format "%-24s %8d %10.1f %12.1f" "elsewhere" {*}[dict values $other]]
close $handle

# PORT PATHS
proc port_slack {direction pattern delay} {
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {[llength $ports] == 0} { return - }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return - }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set handle [open $report a]
puts $handle "\nPort paths (worst slack, ps)\n"
puts $handle [format "%-16s %10s %10s" ports setup hold]
foreach {direction pattern} {input eq_* input cw_* input ahb_* output ahb_* output fec_* input scan_in* output scan_out*} {
  puts $handle [format "%-16s %10s %10s" "$pattern $direction" [port_slack $direction $pattern max] [port_slack $direction $pattern min]]
}
close $handle

# CLOCK ARRIVALS
# The rising edge's latency, midway between early and late, at the top's registers by group and
# at the clock pins of the tiles and SRAMs. The port registers must stay near the mean of
# their clock, and the output registers within the latency that the output budget allows.
proc rise_latency {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach {whole clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc is_block {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

proc register_clock_pins {clock {pattern *}} {
  return [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[is_block $pin] || ![string match $pattern [get_full_name $pin]]} continue
    set pin
  }]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mlsd_tile"} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

set groups [list \
  "dsp_clk registers" [register_clock_pins dsp_clk] \
  "ahb_clk registers" [register_clock_pins ahb_clk] \
  "input registers (u_input)" [register_clock_pins dsp_clk u_input.*] \
  "output registers (u_output)" [register_clock_pins dsp_clk u_output.*] \
  "tile clock pins" [get_pins u_tile_*/dsp_clk] \
  "SRAM clock pins" [sram_clock_pins]]

set handle [open $report a]
puts $handle "\nClock arrivals (rising edge, ps)\n"
puts $handle [format "%-30s %6s %8s %8s %8s" group pins min mean max]
foreach {name pins} $groups {
  set latencies {}
  foreach pin $pins {
    set latency [rise_latency $pin]
    if {$latency ne ""} { lappend latencies $latency }
  }
  if {[llength $latencies] == 0} {
    puts $handle [format "%-30s %6d %8s %8s %8s" $name 0 - - -]
    continue
  }
  puts $handle [format "%-30s %6d %8.1f %8.1f %8.1f" $name [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
}
close $handle
