# placed figures
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end -fields {slew cap} > $::env(REPORTS_DIR)/3_3_place_gp_worst.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $::env(REPORTS_DIR)/3_3_place_gp_worst.rpt
