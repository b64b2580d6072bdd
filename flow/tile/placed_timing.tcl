# PLACED TIMING
# Functional mode at the slow corner, with the derates and uncertainty of the constraints,
# on wires estimated from the placement.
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
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
