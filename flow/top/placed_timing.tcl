# PLACED TIMING
# Functional mode at the slow corner, with the derates and uncertainty of the
# constraints, on wires estimated from the placement
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(SDC)
source $::env(RC)
estimate_parasitics -placement

set report $::env(REPORT)
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# PATHS BY KIND
# The worst path to each endpoint, sorted by where it starts and ends. Crossings
# are the bounded paths between the clocks and from the reset ports.
proc path_kind {path_end} {
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  set from_clock [get_property $path_end startpoint_clock]
  set to_clock [get_property $path_end endpoint_clock]
  if {[$path_end is_path_delay] || $from_clock eq "" || [get_name $from_clock] ne [get_name $to_clock]} {
    return crossing
  }
  set from_tile [string match u_tile_* $from]
  set to_tile [string match u_tile_* $to]
  if {$from_tile && $to_tile} { return tile-to-tile }
  if {$to_tile} { return spine-to-tile }
  if {$from_tile} { return tile-to-spine }
  return spine
}

set kinds {spine-to-tile tile-to-spine tile-to-tile spine crossing}
foreach kind $kinds {
  dict set summary $kind [dict create endpoints 0 failing 0 tns 0.0 worst {}]
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set kind [path_kind $path_end]
  set slack [get_property $path_end slack]
  dict with summary $kind {
    incr endpoints
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

set handle [open $report a]
puts $handle "\nPaths by kind (setup, ps)\n"
puts $handle [format "%-14s %9s %8s %10s %10s" kind endpoints failing worst tns]
foreach kind $kinds {
  dict with summary $kind {
    if {$endpoints == 0} continue
    puts $handle [format "%-14s %9d %8d %10.1f %10.1f" $kind $endpoints $failing [lindex $worst 0] $tns]
  }
}
close $handle

proc pin_or_port {name} {
  if {[string first / $name] >= 0} { return [get_pins $name] }
  return [get_ports $name]
}

foreach kind $kinds {
  set worst [dict get $summary $kind worst]
  if {$worst eq ""} continue
  set handle [open $report a]
  puts $handle "\nWorst $kind path: [lindex $worst 1] to [lindex $worst 2]"
  close $handle
  report_checks -path_delay max -through [pin_or_port [lindex $worst 1]] -to [pin_or_port [lindex $worst 2]] \
    -fields {fanout capacitance slew} -digits 1 >> $report
}

report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report

# UNCONSTRAINED ENDPOINTS
# Every endpoint must be timed, tile pins included
set setup_report [file rootname $report]_check_setup.txt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set text [read $handle]
close $handle
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  error "Timing: $count unconstrained endpoints, see $setup_report"
}
puts "Timing: no unconstrained endpoint"
