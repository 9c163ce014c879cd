# CORE
# M2 rails over the M1 rails halve the rail resistance, which set most of the drop in the full
# channels, and carry every strap via stack from M2 upwards, so no V1 lies at the end of a short M2 pad.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $mesh_layers end]
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
foreach layer $mesh_layers width $mesh_widths pitch $mesh_pitches offset $mesh_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer [lindex $mesh_layers 0]]
# Vias between M6 and M7 at the default pitch break the cut spacing rule.
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch {0.34 0.08}

# PINS
# pdngen cuts a strap short of any pin that stands at exactly the spacing rule, and the cut straps
# left the edge VSS rails under the shader pins without vias. The floorplan keeps the pins on the
# strap layer 0.072 um clear of the straps, so they are hidden meanwhile. The west pins on M4 and M6
# stay in sight, so that no strap via lands on them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set layers [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]
    if {$strap_layer ni $layers} {
      continue
    }
    lappend hidden_pins $bpin [$bpin getPlacementStatus]
    $bpin setPlacementStatus NONE
  }
}

# SLICES
# The slice's supply pins are its vertical M5 straps, reached from the horizontal M6 straps above them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master -halo $macro_halo
add_pdn_connect -grid slices -layers [list $strap_layer [lindex $mesh_layers 0]]
