# The bound's session in full, with its exit on a miss held back, then one line a path (rank,
# slack, start, end) and one a net of it in the order the signal passes them: the launch clock
# from the clock source, the data, and the capture clock from the clock source. With
# COUPLING_ENDPOINTS the worst path to each endpoint named there, else to the worst endpoints.
rename exit coupling_exit
proc exit {args} { return -code return }
set status [catch {source scripts/flat_timing.tcl} message]
rename exit {}
rename coupling_exit exit
proc coupling_fail {message} {
  set out [open $::env(COUPLING_PATHS) w]
  puts $out "coupling_paths: FAIL: $message"
  close $out
  exit 1
}
if {$status} {
  coupling_fail "the session stopped: $message"
}
set in [open $::env(REPORT)]
set verdict [lindex [split [string trim [read $in]] \n] end]
close $in
if {![string match "flat_timing: *" $verdict]} {
  coupling_fail "the session left no verdict in $::env(REPORT)"
}

if {$::env(COUPLING_ENDPOINTS) ne ""} {
  set in [open $::env(COUPLING_ENDPOINTS)]
  set names [split [string trim [read $in]] \n]
  close $in
  set path_ends {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    if {[llength $pin] == 0} { coupling_fail "no pin or port $name" }
    set found [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} { coupling_fail "no hold path to $name" }
    lappend path_ends [lindex $found 0]
  }
} else {
  set count $::env(COUPLING_COUNT)
  set path_ends [lrange [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$count - 1}]]
}
if {[llength $path_ends] == 0} {
  coupling_fail "no hold path found"
}

# A net met twice in a row on one branch (its driver and its load) is listed once.
proc path_nets {out rank pins role_before start role_after} {
  set role $role_before
  set last ""
  foreach pin $pins {
    if {$start ne "" && [get_full_name $pin] eq $start} { set role $role_after }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set name [get_full_name $net]
    if {"$role $name" eq $last} continue
    puts $out "net\t$rank\t$role\t$name"
    set last "$role $name"
  }
}
set out [open $::env(COUPLING_PATHS) w]
puts $out "session\t$verdict"
set rank 0
foreach path_end $path_ends {
  incr rank
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "path\t%d\t%.1f\t%s\t%s" $rank [get_property $path_end slack] $start $end]
  path_nets $out $rank [lreverse [[$path_end path] pins]] launch_clock $start data
  set capture [$path_end target_clk_path]
  if {$capture ne "NULL" && $capture ne ""} {
    path_nets $out $rank [lreverse [$capture pins]] capture_clock "" capture_clock
  }
}
puts $out "end\t$rank"
close $out
