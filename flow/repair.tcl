source [file join [file dirname [info script]] common.tcl]
open_stage 5_stitch

# ELECTRICAL REPAIR
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement

save_stage 6_repair
