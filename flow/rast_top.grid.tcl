define_pdn_grid -name core -voltage_domains CORE -pins [lindex $mesh_layers end]
add_pdn_stripe -grid core -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
foreach layer $mesh_layers width $mesh_widths pitch $mesh_pitches offset $mesh_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer [lindex $mesh_layers 0]]
# Vias between M6 and M7 at the default pitch break the cut spacing rule.
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch {0.34 0.08}

# SLICES
# The slice's supply pins are its vertical M5 straps, reached from the horizontal M6 straps above them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master -halo $macro_halo
add_pdn_connect -grid slices -layers [list $strap_layer [lindex $mesh_layers 0]]
