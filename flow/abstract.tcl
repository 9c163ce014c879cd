source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

if {$corner eq "LEF"} {
  # ABSTRACT
  read_db $results/6_repair.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  # TIMING VIEW
  open_stage 6_repair $corner
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
}
