foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design pam4_mlsd
read_spef $::env(TOP_SPEF)

# CLOCKS
# Both clocks get one period and no offset, so that the hold check pairs an AHB edge with the
# dsp edge at the same time and the setup check pairs it with the dsp edge one period later.
# Each check's slack then gives one end of the window directly.
set period 10000
create_clock -name dsp_clk -period $period [get_ports dsp_clk]
create_clock -name ahb_clk -period $period [get_ports ahb_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $::env(JITTER_SETUP) [all_clocks]
set_clock_uncertainty -hold $::env(JITTER_HOLD) [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early $::env(DERATE_EARLY) -cell_delay
set_timing_derate -late $::env(DERATE_LATE) -cell_delay
set_timing_derate -early $::env(DERATE_EARLY) -net_delay
set_timing_derate -late $::env(DERATE_LATE) -net_delay

# READ REQUEST INTO THE FIRST STAGE
set launch [get_cells $::env(LAUNCH)]
set first_stage [get_pins $::env(FIRST_STAGE)]
if {[llength $launch] != 1 || [llength $first_stage] != 1} {
  error "Crossing window: the request flop or the first stage's D pin was not found"
}
proc path_slack {launch first_stage delay} {
  sta::redirect_string_begin
  report_checks -from $launch -to $first_stage -path_delay $delay -format end -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {\s(-?[0-9]+\.[0-9]+)\s+\(?(MET|VIOLATED)\)?\s*$} [string trim $text] -> slack]} {
    error "Crossing window: no timed $delay path from the request flop to the first stage"
  }
  return $slack
}

# A request edge up to 'opens' after a dsp edge is surely taken at that edge, and one from
# 'closes' after it surely at the next.
set opens [expr {[path_slack $launch $first_stage max] - $period}]
set closes [expr {-[path_slack $launch $first_stage min]}]
set report [open $::env(REPORT) w]
puts $report [format "window %s %.1f %.1f" $::env(CORNER) $opens $closes]
close $report
report_checks -from $launch -to $first_stage -path_delay min_max -format full_clock_expanded -digits 1
