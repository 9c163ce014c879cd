source [file join [file dirname [info script]] common.tcl]
open_tree_stage 11_droute {SS FF}
file mkdir $results/reports

# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold are repaired on extracted wires, and each round is routed and
# extracted again. Detailed routing can lengthen a net past what global route foresaw, so the
# last slew misses at macro pins and long nets are only seen here.
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $results/reports/eco_drc.rpt -droute_end_iter $route_iterations]

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

save_stage 11_eco
