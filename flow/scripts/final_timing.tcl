# timing at each corner
# the stock report reads the extracted parasitics once, which leaves the fast corner's hold a few ps off, so each corner reads them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/6_final_$corner.rpt
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final_$corner.rpt
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_final_$corner.rpt
}
