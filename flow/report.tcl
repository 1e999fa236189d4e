# Timing and area report at the slow corner, ideal clocks
set report [file join $out timing.rpt]
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -fields {slew cap input fanout} -digits 1 >> $report
foreach group {clk ring_clk} {
  report_checks -path_delay max -path_group $group -digits 1 >> $report
}
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
