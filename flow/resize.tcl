source [file join [file dirname [info script]] common.tcl]
open_stage 6_repair

# PORT BUFFERS
# Some inputs still reach logic straight from the pin, and the top needs one buffer behind each.
# The top's shader outputs come straight from slice pins, so its outputs are buffered as well.
# The slice's outputs already leave through the buffers and inverters of its own repair.
set region_script $flow_dir/${level}_regions.tcl
if {[file exists $region_script]} {
  source $region_script
}
set port_buffers [expr {[info procs place_port_buffers] ne {}}]
if {$port_buffers} {
  buffer_ports -inputs -outputs
} else {
  buffer_ports -inputs
}

# SETUP REPAIR ON THE PLACEMENT
# Ideal clocks still, so the setup uncertainty and the derates stand in for the tree.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement_setup_margin

# LEGAL PLACEMENT
detailed_placement
if {$port_buffers} {
  place_port_buffers
}
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 7_resize
