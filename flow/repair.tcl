source [file join [file dirname [info script]] common.tcl]
open_stage 5_stitch

set region_script $flow_dir/${level}_regions.tcl
set fenced [file exists $region_script]
if {$fenced} {
  source $region_script
}

# ELECTRICAL REPAIR
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
if {[info procs build_ready_trees] ne {}} {
  build_ready_trees
}
if {[info procs route_upper_nets] ne {}} {
  route_upper_nets
}
repair_design

# A level that fenced its logic legalizes it in the fences first.
if {$fenced} {
  settle_regions
}

# SETUP REPAIR
if {[info exists placement_repair_timing] && $placement_repair_timing} {
  repair_timing -setup -setup_margin $placement_setup_margin
}

# LEGAL PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement

save_stage 6_repair
