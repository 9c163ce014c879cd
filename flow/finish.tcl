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

# FINAL FILES
save_stage 12_final
write_def $final/$level.def
write_verilog $final/$level.v

# PARASITICS
# Extraction comes after the database is written, since it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$level.spef
