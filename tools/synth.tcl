lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Every register of the RTL keeps its own flip-flop, stored the same way up, so that the
# layout can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v

# CELL COUNTS
set counts [dict create total 0 flops 0 clock_gates 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
  if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr counts vt_$flavour
  } else {
    dict incr counts macros
  }
}
set report [open $out_dir/cell_counts.txt w]
dict for {name value} $counts {
  puts $report "$name $value"
}
close $report
