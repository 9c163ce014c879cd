source [file join [file dirname [info script]] common.tcl]
open_tree_stage 8_cts {SS FF}
estimate_parasitics -placement

# The scan enable is left free here, so that the shift paths between neighbouring flops get their
# hold repair too; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports $scan_enable_port]

# TIMING REPAIR
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# LEGAL PLACEMENT
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage 9_cts_repair
