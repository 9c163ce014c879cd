source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# A level's grid may list signal pins in hidden_pins, to keep them out of pdngen's sight, and
# they are placed again once the grid stands.
set hidden_pins {}
source $flow_dir/$level.grid.tcl
pdngen
foreach {bpin status} $hidden_pins {
  $bpin setPlacementStatus $status
}

save_stage 2_power
