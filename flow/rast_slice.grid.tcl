define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# MACROS
# The macros' supply pins are horizontal M4 bars, so the core straps reach them by M4 to M5 vias alone.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macros -layers [list $macro_power_layer $strap_layer]
