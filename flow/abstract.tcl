source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

if {$corner eq "LEF"} {
  # ABSTRACT
  read_db $results/12_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  # TIMING VIEW
  # One corner a session, from the routed slice with its extracted parasitics.
  open_tree_stage 12_final $corner
  read_spef $::env(FLOW_FINAL)/$level.spef
  write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
}
