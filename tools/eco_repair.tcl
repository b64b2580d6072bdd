# ECO REPAIR
# The ECO's repair in the router's own commands, sourced by flow/eco/apply.tcl.

# Endpoints that paths from these pins reach
proc eco_endpoints_after {pins} {
  return [get_fanout -from $pins -endpoints_only -flat]
}

# Setup, then hold. No cell moves, since old cells stay where they are and the clock tree is
# frozen; ends that already meet the hold margin get no padding.
proc eco_repair_timing {setup_margin hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  report_checks -path_delay min -group_path_count 20 -slack_max $hold_margin -format end -digits 1
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
