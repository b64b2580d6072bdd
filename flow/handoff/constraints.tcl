foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# Port delays count from the mean clock arrival, so the corner's parasitics are read first.
# The written file names the clock pin of a register as the reference, in place of at_mean_arrival.
read_spef $::env(SPEF)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(RESOLVED_SDC)

set handle [open $::env(RESOLVED_SDC)]
set text [read $handle]
close $handle
if {[regexp {at_mean_arrival|/opt/signoff} $text]} {
  error "Constraints: $::env(RESOLVED_SDC) still sources the sign-off procedures"
}
puts "Constraints: [regexp -all -line {^set_input_delay} $text] input and [regexp -all -line {^set_output_delay} $text] output delays, [regexp -all -line {^set_case_analysis} $text] case settings"
