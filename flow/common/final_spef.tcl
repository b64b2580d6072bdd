# PARASITICS BY CORNER
# Read once, the SPEF left fast-corner hold a few ps off the sign-off figure, so each corner
# reads it for itself before the report.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING BY CORNER
set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete -force $report
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end -digits 1 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end -digits 1 >> $report
  report_checks -corner $corner -path_delay min_max -fields {slew capacitance fanout} -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
