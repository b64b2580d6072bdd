# STAGE TIMING
# One corner a session, on the committed constraints with the tree built, as sign-off times it.
# The flow's own SDC of a stage names the slow library in its drivers. Parasitics come from the
# placement, the global routes or the extracted SPEF, as the stage has them.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC)
switch -glob -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  *.guide {
    read_guides $::env(PARASITICS)
    estimate_parasitics -global_routing
  }
  *.spef { read_spef $::env(PARASITICS) }
  default { error "Stage timing: unknown parasitics $::env(PARASITICS)" }
}

set report $::env(REPORT)
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
