source [file join [file dirname [info script]] common.tcl]
open_tree_stage 10_groute {SS FF}
file mkdir $results/reports

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -output_drc $results/reports/route_drc.rpt -verbose 1

save_stage 11_droute
