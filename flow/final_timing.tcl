source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
open_tree_stage 12_final $corner
read_spef $::env(FLOW_FINAL)/$level.spef
# Port budgets count from the mean clock arrival, which is taken again on the extracted wires.
read_sdc $::env(FLOW_SDC)
set report $results/reports/12_final_timing_[string tolower $corner].rpt

# SUMMARY
set handle [open $report w]
puts $handle "corner $corner, extracted parasitics"
close $handle
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
