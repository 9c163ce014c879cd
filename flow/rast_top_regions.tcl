# MODULES
# Registers take the first label whose pattern matches their name. The head holds the port
# registers, the feeder, the writeback gather and the frame control. Spine registers get the
# column of the slice that they serve.
set region_patterns {
  ring    {u_ring_node.*}
  head    {
    u_feeder.* u_gather.* u_crossing.* u_frame_ctrl.* u_core_reset.* u_ring_reset.*
    u_event_spine.bin_credit* u_event_spine.rec_credit* u_event_spine.wb_req* u_event_spine.busy*
    u_event_spine.pixels* u_reset_tree.head_rst_n* u_reset_tree.settle*
  }
  spine   {
    u_rec_spine.* u_event_spine.stage_event* g_slice*.u_wb_stage.* u_reset_tree.spine_rst_n*
    u_reset_tree.column_rst_n*
  }
}

# REGIONS BY CHANNEL
# The head's logic is more than twice the area of the west channel, so the head takes every
# channel around column 0: the west channel, the spine stretch, the column channel and the two
# outer channels. Column 0's spine stages join it, since they feed it and their words enter it.
# The other spine stages take their own stretch of the spine and the column channel east of it,
# beside their slices' pins, since their writeback buffers no longer fit the stretch alone. The
# ring node runs at 5 ns with 2.5 ns port budgets, so it takes column 1's region.
set region_channels {
  head   {west spine0 column0_south column0_north south0 north0}
  spine1 {spine1 column1_south column1_north}
  spine2 {spine2 column2_south column2_north}
  spine3 {spine3 east_south east_north}
}
set region_of_label {head head ring spine1 spine0 head spine1 spine1 spine2 spine2 spine3 spine3}

# CHANNEL BOXES
# Channels follow from where the floorplan put the slices, so nothing here repeats a size.
proc slice_boxes {} {
  global block_master
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    set index [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    set box [$inst getBBox]
    dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc channel_boxes {} {
  global slice_columns
  set slices [slice_boxes]
  set core [[ord::get_db_block] getCoreArea]
  set south_low [lindex [dict get $slices 0] 1]
  set spine_low [lindex [dict get $slices 0] 3]
  set spine_high [lindex [dict get $slices $slice_columns] 1]
  set north_high [lindex [dict get $slices $slice_columns] 3]
  set boxes [dict create]
  dict set boxes west [list [list [$core xMin] [$core yMin] [lindex [dict get $slices 0] 0] [$core yMax]]]

  # Each column's spine stretch reaches halfway into the column channels beside it.
  set last [expr {$slice_columns - 1}]
  for {set column 0} {$column < $slice_columns} {incr column} {
    lassign [dict get $slices $column] x1 - x2 -
    set low $x1
    set high [$core xMax]
    set next $high
    if {$column > 0} {
      set low [expr {($x1 + [lindex [dict get $slices [expr {$column - 1}]] 2]) / 2}]
    }
    if {$column < $last} {
      set next [lindex [dict get $slices [expr {$column + 1}]] 0]
      set high [expr {($x2 + $next) / 2}]
      dict set boxes column${column}_south [list [list $x2 $south_low $next $spine_low]]
      dict set boxes column${column}_north [list [list $x2 $spine_high $next $north_high]]
    }
    dict set boxes spine$column [list [list $low $spine_low $high $spine_high]]
    dict set boxes south$column [list [list $x1 [$core yMin] $next $south_low]]
    dict set boxes north$column [list [list $x1 $north_high $next [$core yMax]]]
  }
  lassign [dict get $slices $last] - - x2 -
  dict set boxes east_south [list [list $x2 $south_low [$core xMax] $spine_low]]
  dict set boxes east_north [list [list $x2 $spine_high [$core xMax] $north_high]]
  return $boxes
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {[micron [expr {$x2 - $x1}]] * [micron [expr {$y2 - $y1}]]}]
}

# ASSIGNMENT BY QUERY
# Registers go by the module instance that holds them. Spine registers go to the column of the
# slice pins they reach through at most a few buffers, or else to the middle of the columns of
# the registers around them, since a broadcast stage for an eastern slice touches no slice pin.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  return $net
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [signal_net $iterm]] ne {}} {
      lappend nets $net
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [set net [signal_net $iterm]] ne {}} {
      lappend nets $net
    }
  }
  return $nets
}

proc block_column {inst} {
  global slice_columns
  return [expr {[lindex [regexp -all -inline {\d+} [$inst getName]] end] % $slice_columns}]
}

# Slice columns whose pins a net reaches, looking through up to depth cells of plain logic.
proc reached_columns {net direction depth} {
  set columns {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "out" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "in" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_block $inst]} {
      lappend columns [block_column $inst]
    } elseif {$depth > 0 && ![is_register $inst]} {
      set nets [expr {$direction eq "out" ? [output_nets $inst] : [input_nets $inst]}]
      foreach next $nets {
        lappend columns {*}[reached_columns $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $columns]
}

proc neighbour_registers {inst direction depth} {
  set found {}
  set nets [expr {$direction eq "out" ? [output_nets $inst] : [input_nets $inst]}]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [is_block $other]} {
        continue
      }
      if {$direction eq "out" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "in" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $other]} {
        lappend found $other
      } elseif {$depth > 0} {
        lappend found {*}[neighbour_registers $other $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc assign_registers {} {
  global region_patterns
  set labels [dict create]
  set spine {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    # The database keeps the escapes of the netlist's bus brackets.
    set name [string map {\\ {}} [$inst getName]]
    set label {}
    foreach {candidate patterns} $region_patterns {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set label $candidate
          break
        }
      }
      if {$label ne {}} {
        break
      }
    }
    if {$label eq {}} {
      error "register $name matches no region pattern"
    }
    if {$label eq "spine"} {
      lappend spine $inst
    } else {
      dict set labels $inst $label
    }
  }

  # spine columns from the slice pins; registers inside a slice's own stage take that slice's column
  set open {}
  foreach inst $spine {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_slice\[([0-9]+)\]\.} $name -> slice]} {
      dict set labels $inst spine[expr {$slice % $::slice_columns}]
      continue
    }
    set columns {}
    foreach net [output_nets $inst] {
      lappend columns {*}[reached_columns $net out 3]
    }
    if {[llength [lsort -unique $columns]] != 1} {
      set columns {}
      foreach net [input_nets $inst] {
        lappend columns {*}[reached_columns $net in 3]
      }
    }
    set columns [lsort -unique $columns]
    if {[llength $columns] == 1} {
      dict set labels $inst spine[lindex $columns 0]
    } else {
      lappend open $inst
    }
  }

  # the rest from the registers around them, the head counting as column -1
  for {set round 0} {$round < 8 && [llength $open] > 0} {incr round} {
    set still {}
    foreach inst $open {
      set sum 0.0
      set count 0
      foreach other [concat [neighbour_registers $inst in 3] [neighbour_registers $inst out 3]] {
        if {![dict exists $labels $other]} {
          continue
        }
        set label [dict get $labels $other]
        if {[string match spine* $label]} {
          set sum [expr {$sum + [string range $label 5 end]}]
        } else {
          set sum [expr {$sum - 1}]
        }
        incr count
      }
      if {$count == 0} {
        lappend still $inst
        continue
      }
      set column [expr {max(0, int(round($sum / $count)))}]
      dict set labels $inst spine$column
    }
    set open $still
  }
  foreach inst $open {
    error "spine register [$inst getName] has no column"
  }
  return $labels
}

# Plain logic follows the registers and slice pins that it drives, taken from the loads back
# to the drivers, so a cone goes where it is captured.
proc assign_logic {labels} {
  set block [ord::get_db_block]
  set pending [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[dict exists $labels $inst] || [is_block $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set waiting 0
    foreach net [output_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_block $other] && ![is_register $other]} {
          incr waiting
        }
      }
    }
    dict set pending $inst $waiting
    if {$waiting == 0} {
      lappend queue $inst
    }
  }

  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set votes [dict create]
      foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set other [$iterm getInst]
          if {[is_block $other]} {
            dict incr votes spine[block_column $other]
          } elseif {[dict exists $labels $other]} {
            dict incr votes [dict get $labels $other]
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          dict incr votes head
        }
      }
      set best head
      set most 0
      dict for {label count} $votes {
        if {$count > $most} {
          set best $label
          set most $count
        }
      }
      dict set labels $inst $best
      foreach net [input_nets $inst] {
        foreach iterm [$net getITerms] {
          set driver [$iterm getInst]
          if {![$iterm isOutputSignal] || ![dict exists $pending $driver] || [dict exists $labels $driver]} {
            continue
          }
          dict incr pending $driver -1
          if {[dict get $pending $driver] == 0} {
            lappend next $driver
          }
        }
      }
    }
    set queue $next
  }
  dict for {inst waiting} $pending {
    if {![dict exists $labels $inst]} {
      error "logic cell [$inst getName] is on a loop or drives nothing"
    }
  }
  return $labels
}

# FENCES
proc create_regions {} {
  global region_channels region_of_label
  set block [ord::get_db_block]
  set labels [assign_logic [assign_registers]]
  set boxes [channel_boxes]

  dict for {name channels} $region_channels {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach channel $channels {
      foreach box [dict get $boxes $channel] {
        odb::dbBox_create $region {*}$box
      }
    }
    odb::dbGroup_create $region $name
  }
  dict for {inst label} $labels {
    [$block findGroup [dict get $region_of_label $label]] addInst $inst
  }
  report_regions
}

# LEGAL PLACEMENT IN THE FENCES
# Buffers that repair put in join the region in which they stand, and those over a slice join
# the nearest region, so the legalizer keeps them close. Those in a free channel stay free.
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

proc adopt_region_cells {} {
  set block [ord::get_db_block]
  set slices [dict values [slice_boxes]]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [is_block $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set over_slice 0
    foreach box $slices {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set over_slice 1
      }
    }
    set nearest {}
    set best 1e12
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set distance [box_distance $box $x $y]
        if {$distance < $best} {
          set best $distance
          set nearest $region
        }
      }
    }
    if {$best == 0 || $over_slice} {
      [lindex [$nearest getGroups] 0] addInst $inst
      incr adopted
    }
  }
  puts "regions: $adopted new cells joined a region"
  report_regions
}

# The fences hold through global placement and electrical repair, and through the first legal
# placement where the channels still hold their cells. Timing-driven placement and repair fill
# the head's channels to 90% and more, so there the legalizer gets the cells free and moves the
# overflow to the nearest free sites. Setup repair then works without fences.
proc settle_regions {} {
  adopt_region_cells
  set fenced [expr {![catch {detailed_placement} message]}]
  if {!$fenced} {
    puts "regions: legal placement in the fences failed ($message), placing without them"
  }
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  if {!$fenced} {
    detailed_placement
  }
}

proc report_regions {} {
  set block [ord::get_db_block]
  puts [format "%-8s %10s %10s %8s %7s" region "area um2" "cells um2" cells "use %"]
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + [box_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }
    set group [lindex [$region getGroups] 0]
    set used 0.0
    set count 0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
      incr count
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst getGroup] eq "NULL"} {
        lassign [$inst getLocation] x y
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set master [$inst getMaster]
            set used [expr {$used + [micron [$master getWidth]] * [micron [$master getHeight]]}]
          }
        }
      }
    }
    puts [format "%-8s %10.1f %10.1f %8d %7.1f" [$region getName] $area $used $count [expr {100 * $used / $area}]]
  }
}
