source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing SS
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/floorplan

# AREA FACTS
set cell_area 0.0
set scan_delta 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]], \"width\": [micron [$master getWidth]], \"height\": [micron [$master getHeight]]\}"
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    incr flops
    set twin_master [$db findMaster [lindex $twin 0]]
    set twin_area [expr {[micron [$twin_master getWidth]] * [micron [$twin_master getHeight]]}]
    if {[lindex $twin 1]} {
      set inverter [$db findMaster INVx1_ASAP7_75t_R]
      set twin_area [expr {$twin_area + [micron [$inverter getWidth]] * [micron [$inverter getHeight]]}]
    }
    set scan_delta [expr {$scan_delta + $twin_area - $area}]
  }
}
foreach inst [$block getInsts] {
  set site [[$inst getMaster] getSite]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set handle [open $results/floorplan/size.json w]
puts $handle "\{\"design\": [json_string $level], \"cell_area\": $cell_area, \"scan_area\": $scan_delta, \"flops\": $flops,"
puts $handle " \"site\": \{\"name\": [json_string [$site getName]], \"width\": [micron [$site getWidth]], \"height\": [micron [$site getHeight]]\},"
puts $handle " \"macros\": \[[join $macros ",\n  "]\]\}"
close $handle

# DIE AND CORE
exec python3 $flow_dir/floorplan.py size $level $results/floorplan/size.json $results/floorplan/size.tcl
source $results/floorplan/size.tcl
source $platform/openRoad/make_tracks.tcl

# A level may start the tracks of a horizontal layer elsewhere, so that the vias onto them stay
# within the blocks' pins on every pin edge. The pins are placed on the tracks that stand here.
if {[info exists signal_track_offsets]} {
  foreach {layer_name offset} $signal_track_offsets {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set x_pattern [$grid getGridPatternX 0]
    lassign [$grid getGridPatternY 0] - - step
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX {*}$x_pattern
    set die [$block getDieArea]
    set origin [expr {[$die yMin] + round($offset * [$block getDbUnitsPerMicron])}]
    $grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $step + 1}] $step
    puts "tracks: $layer_name from [micron $origin] um, every [micron $step] um"
  }
}

# PLACEMENT FACTS
set handle [open $results/floorplan/place.json w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $handle "\{\"design\": [json_string $level], \"dbu\": [$block getDbUnitsPerMicron],"
puts $handle " \"die\": \[[micron [$die xMin]], [micron [$die yMin]], [micron [$die xMax]], [micron [$die yMax]]\],"
puts $handle " \"core\": \[[micron [$core xMin]], [micron [$core yMin]], [micron [$core xMax]], [micron [$core yMax]]\],"
puts $handle " \"site\": \{\"width\": [micron [$site getWidth]], \"height\": [micron [$site getHeight]]\},"
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set entry "[json_string [$layer getName]]: \{\"direction\": [json_string [$layer getDirection]]"
  if {[llength $xs] > 1} {
    append entry ", \"x\": \[[micron [lindex $xs 0]], [micron [expr {[lindex $xs 1] - [lindex $xs 0]}]]\]"
  }
  if {[llength $ys] > 1} {
    append entry ", \"y\": \[[micron [lindex $ys 0]], [micron [expr {[lindex $ys 1] - [lindex $ys 0]}]]\]"
  }
  lappend tracks "$entry\}"
}
puts $handle " \"tracks\": \{[join $tracks ", "]\},"

set macros {}
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set pin_box [$mpin getBBox]
      lappend pins "[json_string [$mterm getName]]: \[[micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]], [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]\]"
      if {$box eq {}} {
        set box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      } else {
        set box [list [expr {min([lindex $box 0], [$pin_box xMin])}] [expr {min([lindex $box 1], [$pin_box yMin])}] \
                      [expr {max([lindex $box 2], [$pin_box xMax])}] [expr {max([lindex $box 3], [$pin_box yMax])}]]
      }
    }
  }
  lappend macros "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]], \"width\": [micron [$master getWidth]], \"height\": [micron [$master getHeight]], \"pin_box\": \[[join [lmap value $box {micron $value}] ", "]\]\}"
  dict set block_masters [$master getName] "[json_string [$master getName]]: \{[join $pins ", "]\}"
}
puts $handle " \"macros\": \[[join $macros ",\n  "]\],"
puts $handle " \"block_pins\": \{[join [dict values $block_masters] ",\n  "]\},"

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  # a port buffer may stand between the port and the block pin
  set links {}
  set nets [list [$bterm getNet]]
  if {[lindex $nets 0] eq "NULL"} {
    set nets {}
  }
  foreach iterm [expr {[llength $nets] ? [[lindex $nets 0] getITerms] : {}}] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend links "\[[json_string [[$iterm getInst] getName]], [json_string [[$iterm getMTerm] getName]]\]"
      }
    }
  }
  lappend ports "\{\"name\": [json_string [$bterm getName]], \"direction\": [json_string [$bterm getIoType]], \"blocks\": \[[join $links ", "]\]\}"
}
puts $handle " \"ports\": \[[join $ports ",\n  "]\]\}"
close $handle

# MACROS, PINS AND BLOCKAGES
exec python3 $flow_dir/floorplan.py place $level $results/floorplan/place.json $results/floorplan/place.tcl
source $results/floorplan/place.tcl

save_stage 1_floorplan
