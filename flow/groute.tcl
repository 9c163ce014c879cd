source [file join [file dirname [info script]] common.tcl]
open_tree_stage 9_cts_repair {SS FF}
# shift paths keep their hold repair
unset_case_analysis [get_ports $scan_enable_port]
file mkdir $results/reports

# SUPPLY STRAPS ON BLOCK PIN EDGES
set region_script $flow_dir/${level}_regions.tcl
if {[file exists $region_script]} {
  source $region_script
}
if {[info procs clear_pin_edges] ne {}} {
  clear_pin_edges
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set congestion_option {}
if {$route_allow_congestion} {
  set congestion_option -allow_congestion
}
global_route -congestion_report_file $results/reports/congestion.rpt -verbose {*}$congestion_option

# TIMING REPAIR ON THE ROUTES
if {$route_repair} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  check_placement
  global_route -congestion_report_file $results/reports/congestion.rpt -verbose {*}$congestion_option
}

# ANTENNAS
# The kit's technology file states no antenna rules, so the check is expected to find nothing.
estimate_parasitics -global_routing
if {[check_antennas] > 0} {
  repair_antennas
  detailed_placement
  global_route -congestion_report_file $results/reports/congestion.rpt {*}$congestion_option
}

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage 10_groute
