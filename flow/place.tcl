source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan

# REGIONS
# A level may fence its own logic into channels before it is placed.
set region_script $flow_dir/${level}_regions.tcl
if {[file exists $region_script]} {
  source $region_script
  create_regions
}
set port_script [expr {[info procs place_port_registers] ne {}}]
if {$port_script} {
  place_port_registers
}

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -routability_driven -density $place_density
if {$port_script} {
  release_port_registers
}

# The partial blockages in front of the pin walls only thin out global placement. They go now,
# because the legalizer counts every tap under one as a fault.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

save_stage 4_place
