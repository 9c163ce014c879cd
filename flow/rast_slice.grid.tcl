# CORE
# A lone M1 rail is 70 ohm/um, and its strap vias had no M2 end-cap (V1.S.3). The M2 rails
# halve the rail resistance and carry every strap via stack from M2 upwards.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]

# PINS
# pdngen cuts a strap short of any pin that stands at exactly the spacing rule, and the cut straps
# left the edge VSS rails under the pin rows without vias (1.8% of drop). With the straps on M5
# tracks, the floorplan keeps every pin 0.072 um clear of them, so the pins are hidden meanwhile.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    lappend hidden_pins $bpin [$bpin getPlacementStatus]
    $bpin setPlacementStatus NONE
  }
}

# MACROS
# The macros' supply pins are horizontal M4 bars, so the core straps reach them by M4 to M5 vias alone.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid macros -layers [list $macro_power_layer $strap_layer]
