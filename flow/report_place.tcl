# Timing after detailed placement, both corners loaded

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1 > $report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
