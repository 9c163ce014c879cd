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
# The slice's supply pins are its vertical M5 straps, reached from the M6 straps above them.
# Static analysis feeds a block's current in at the middle of each supply pin, and with the core
# mesh 1.6 to 3.8 um away from that line the 0.12 um pins alone dropped 33 mV. Over each slice the
# M6 straps therefore come in VDD and VSS pairs at the mesh pitch, with one pair astride the pins'
# midline, and further pairs outside it make a band in which each net has straps on both sides.
set mesh_layer [lindex $mesh_layers 0]
set mesh_width [lindex $mesh_widths 0]
set mesh_pitch [lindex $mesh_pitches 0]
set midlines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} {
    continue
  }
  foreach pin {VDD VSS} {
    set pins [[$inst findITerm $pin] getBBox]
    lappend midlines [ord::dbu_to_microns [expr {([$pins yMin] + [$pins yMax]) / 2 - [[$inst getBBox] yMin]}]]
  }
}
# pdngen measures a macro grid's offsets from the bottom of each instance, whatever its orientation,
# so one offset serves every slice only while their pins are centred alike.
set midlines [lsort -real $midlines]
if {[lindex $midlines end] - [lindex $midlines 0] > 0.05} {
  error "slice supply pins are centred at different heights: $midlines"
}
set midline [lindex $midlines 0]
set pair_step [expr {$mesh_width + $slice_pair_spacing}]

define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master -halo $macro_halo
add_pdn_stripe -grid slices -layer $mesh_layer -width $mesh_width -spacing $slice_pair_spacing \
  -pitch $mesh_pitch -offset [expr {fmod($midline - $pair_step / 2.0, $mesh_pitch)}]

# BAND
# Each further pair of the band, one strap on each side of the midline, flips the order of the nets,
# so that the band alternates VSS and VDD.
set distance [expr {$pair_step / 2.0}]
set first POWER
for {set pair 1} {$pair < $slice_band_pairs} {incr pair} {
  set distance [expr {$distance + $slice_band_step}]
  add_pdn_stripe -grid slices -layer $mesh_layer -width $mesh_width -spacing [expr {2 * $distance - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$midline - $distance}] -starts_with $first -number_of_straps 2
  set first [expr {$first eq "POWER" ? "GROUND" : "POWER"}]
}
add_pdn_connect -grid slices -layers [list $strap_layer $mesh_layer]
add_pdn_connect -grid slices -layers $mesh_layers -cut_pitch {0.34 0.08}
