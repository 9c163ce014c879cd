source [file join [file dirname [info script]] common.tcl]
read_physical
read_db $results/11_eco.odb
set final $::env(FLOW_FINAL)
file mkdir $final

# FILL
filler_placement $fill_cells
global_connect
check_placement

# ANTENNAS
check_antennas -report_file $results/reports/antennas.rpt

# ROUTING RULES
# The router's own check on the filled layout; the ECO's rounds route again after detailed route.
drt::check_drc -output_file $results/reports/final_drc.rpt

# FINAL FILES
save_stage 12_final
write_def $final/$level.def
write_verilog $final/$level.v

# PARASITICS
# Extraction comes after the database is written, since it drops the router's patches.
set fault_option {}
if {$extraction_allow_faults} {
  set fault_option -allow_connection_faults
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$fault_option
write_spef $final/$level.spef
