# MODULES
# Registers take the first label whose pattern matches their name. The head holds the port
# registers, the feeder, the writeback gather and the frame control. Spine registers get the
# column of the slice that they serve, and writeback chain stages the row and column of theirs.
set region_patterns {
  ring    {u_ring_node.*}
  reset   {u_core_reset.*}
  head    {
    u_feeder.* u_gather.* u_crossing.* u_frame_ctrl.* u_ring_reset.*
    u_event_spine.bin_credit* u_event_spine.rec_credit* u_event_spine.busy*
    u_event_spine.pixels* u_reset_tree.head_rst_n* u_reset_tree.settle*
  }
  chain   {g_slice*.u_wb_stage.*}
  spine   {u_rec_spine.* u_event_spine.stage_event* u_reset_tree.spine_rst_n* u_reset_tree.column_rst_n*}
}

# REGIONS BY CHANNEL
# The head's logic, with the gather's beat buffers, is about twice the area of the west channel,
# so the head takes every channel around column 0: the west channel, the spine stretch, the column
# channel and the two outer channels, where column 0's chain stages join it, since their words
# enter it. Each later chain stage takes its row's outer channel in front of its slice's outer
# edge, where the slice's writeback pins are. Each spine stage takes its own stretch of the spine,
# beside its slices' spine pins. The ring node runs at 5 ns with 2.5 ns port budgets, so it takes
# column 1's region, which also holds the core reset synchronizer, since that reaches every top
# register and slice in one cycle through a buffer tree and column 1 ends at the middle of the
# die. The other column channels stay free for the repeaters of the long top nets.
set region_channels {
  head    {west spine0 south0 north0 column0_south_inner column0_south_outer column0_north_inner column0_north_outer}
  spine1  {spine1 column1_south_inner column1_north_inner}
  spine2  {spine2}
  spine3  {spine3}
  chain1s {south1}
  chain1n {north1}
  chain2s {south2}
  chain2n {north2}
  chain3s {south3}
  chain3n {north3}
}
set region_of_label {
  head head ring spine1 reset spine1 spine0 head spine1 spine1 spine2 spine2 spine3 spine3
  chain0s head chain0n head chain1s chain1s chain1n chain1n
  chain2s chain2s chain2n chain2n chain3s chain3s chain3n chain3n
}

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
      add_column_channel boxes column$column $x2 $next $south_low $spine_low $spine_high $north_high
    }
    dict set boxes spine$column [list [list $low $spine_low $high $spine_high]]
    dict set boxes south$column [list [list $x1 [$core yMin] $next $south_low]]
    dict set boxes north$column [list [list $x1 $north_high $next [$core yMax]]]
  }
  lassign [dict get $slices $last] - - x2 -
  add_column_channel boxes east $x2 [$core xMax] $south_low $spine_low $spine_high $north_high
  return $boxes
}

# A column channel in halves, the inner half next to the spine, on the placement rows.
proc add_column_channel {boxes_name name x1 x2 south_low spine_low spine_high north_high} {
  upvar $boxes_name boxes
  set row [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_height [$row getHeight]
  set south_middle [expr {$south_low + (($spine_low - $south_low) / 2 / $row_height) * $row_height}]
  set north_middle [expr {$north_high - (($north_high - $spine_high) / 2 / $row_height) * $row_height}]
  dict set boxes ${name}_south_outer [list [list $x1 $south_low $x2 $south_middle]]
  dict set boxes ${name}_south_inner [list [list $x1 $south_middle $x2 $spine_low]]
  dict set boxes ${name}_north_inner [list [list $x1 $spine_high $x2 $north_middle]]
  dict set boxes ${name}_north_outer [list [list $x1 $north_middle $x2 $north_high]]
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
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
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
    } elseif {$label eq "chain"} {
      regexp {^g_slice\[([0-9]+)\]\.} $name -> slice
      set side [expr {$slice < $::slice_columns ? "s" : "n"}]
      dict set labels $inst chain[expr {$slice % $::slice_columns}]$side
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

  # Synthesis names its clock gates by number, so each goes with most of the registers behind it.
  foreach gate $gates {
    set votes [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $labels $other]} {
        dict incr votes [dict get $labels $other]
      }
    }
    if {[dict size $votes] == 0} {
      error "clock gate [$gate getName] clocks no labelled register"
    }
    dict set labels $gate [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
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

  # The west channel takes the port registers, the port buffers, the ready trees and, after the
  # clock tree, the fabric inputs' hold delay, so global placement leaves it room for them. The
  # blockage only thins out global placement and goes with the others after it.
  if {[info exists ::west_channel_density]} {
    foreach box [dict get $boxes west] {
      set blockage [odb::dbBlockage_create $block {*}$box]
      $blockage setMaxDensity $::west_channel_density
    }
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

# PORT REGISTERS BESIDE THEIR PINS
# A port register takes its D from a west port or drives one from its output, through at most
# one buffer or inverter. Each is put by script on the free sites nearest its pin, the west
# ports' registers packed from the die edge, and held there through global placement, so that
# neither the head's density nor register spreading can pull it away. Registers on slice pins go
# in front of those pins, and registers that a ready input reaches go behind the port registers
# at its pin.
set port_register_depth 6.5          ;# um from the west edge kept for port registers
set port_search_rows 60
set centre_registers {u_core_reset.u_sync.stage2* u_core_reset.g_stretch.held*}
set ready_ports {fab_arready fab_awready fab_wready}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc single_output {inst} {
  set nets [output_nets $inst]
  return [expr {[llength $nets] == 1 ? [lindex $nets 0] : {}}]
}

# Registers behind the D pins on a net, looking through one buffer or inverter.
proc capturing_registers {net} {
  set found {}
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && [set next [single_output [$iterm getInst]]] ne {}} {
      lappend nets $next
    }
  }
  foreach load_net $nets {
    foreach iterm [$load_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_register [$iterm getInst]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# The register that drives a net, looking through one buffer or inverter.
proc launching_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_register $driver]} {
      lappend found $driver
    } elseif {[is_buffer $driver]} {
      foreach input [input_nets $driver] {
        foreach source [$input getITerms] {
          if {[$source isOutputSignal] && [is_register [$source getInst]]} {
            lappend found [$source getInst]
          }
        }
      }
    }
  }
  return $found
}

proc port_registers_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [lsort -unique [capturing_registers $net]]
  }
  return [lsort -unique [launching_registers $net]]
}

# free sites by row, with the fixed cells and the slices taken out, or with every placed cell
proc site_map {{taken fixed}} {
  global site_rows site_taken
  set block [ord::get_db_block]
  set site_rows [dict create]
  set site_taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] $row
  }
  set first_row [[lindex [$block getRows] 0] getBBox]
  set height [expr {[$first_row yMax] - [$first_row yMin]}]
  set ys [lsort -integer [dict keys $site_rows]]
  set bottom [lindex $ys 0]
  foreach inst [$block getInsts] {
    if {$taken eq "fixed" ? ![$inst isFixed] : ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {max(0, ([$box yMin] - $bottom) / $height)}]
    set high [expr {min([llength $ys] - 1, ([$box yMax] - 1 - $bottom) / $height)}]
    for {set index $low} {$index <= $high} {incr index} {
      set y [lindex $ys $index]
      if {[$box yMin] < $y + $height && [$box yMax] > $y} {
        dict lappend site_taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {y spans} $site_taken {
    dict set site_taken $y [lsort -integer -index 0 $spans]
  }
}

# Nearest legal spot to a target in one row within low and high, or {} where the row is full.
proc row_spot {row width target low high spans} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set low [expr {max($low, [$box xMin])}]
  set high [expr {min($high, [$box xMax])}]
  set best {}
  set gap_low $low
  foreach span [concat $spans [list [list $high $high]]] {
    lassign $span x1 x2
    set gap_high [expr {min($x1, $high)}]
    if {$gap_high - $gap_low >= $width} {
      set first [expr {$origin + (($gap_low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($gap_high - $width - $origin) / $site) * $site}]
      if {$first <= $last} {
        set x [expr {$origin + (($target - $width / 2 - $origin) / $site) * $site}]
        set x [expr {max($first, min($last, $x))}]
        if {$best eq {} || abs($x + $width / 2 - $target) < abs($best + $width / 2 - $target)} {
          set best $x
        }
      }
    }
    set gap_low [expr {max($gap_low, $x2)}]
    if {$gap_low >= $high} {
      break
    }
  }
  return $best
}

proc region_holds {inst x y} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return 1
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Puts a register on the free sites nearest x y within low and high, fixed, and returns the
# distance moved, or -1 where none was found.
proc pack_near {inst x y low high} {
  global site_rows site_taken port_search_rows
  set width [[$inst getMaster] getWidth]
  set ys [lsort -integer [dict keys $site_rows]]
  set order [lsort -integer -index 0 [lmap row_y $ys {list [expr {abs($row_y - $y)}] $row_y}]]
  set best {}
  foreach candidate [lrange $order 0 $port_search_rows] {
    lassign $candidate dy row_y
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    set spans [expr {[dict exists $site_taken $row_y] ? [dict get $site_taken $row_y] : {}}]
    foreach row [dict get $site_rows $row_y] {
      set spot [row_spot $row $width $x $low $high $spans]
      if {$spot eq {} || ![region_holds $inst $spot $row_y]} {
        continue
      }
      set cost [expr {$dy + abs($spot + $width / 2 - $x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row $spot $row_y]
      }
    }
  }
  if {$best eq {}} {
    return -1
  }
  lassign $best cost row spot row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $spot $row_y
  $inst setPlacementStatus FIRM
  set spans [expr {[dict exists $site_taken $row_y] ? [dict get $site_taken $row_y] : {}}]
  dict set site_taken $row_y [lsort -integer -index 0 [lappend spans [list $spot [expr {$spot + $width}]]]]
  return $cost
}

proc place_port_registers {} {
  global port_register_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set edge [$core xMin]
  set limit [expr {$edge + round($port_register_depth * $dbu)}]
  site_map

  # west ports, from the middle of the pin group outward
  set wanted {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found || $x > $edge + $dbu} {
      continue
    }
    foreach inst [port_registers_of $bterm] {
      lappend wanted [list $y $inst]
    }
  }
  set ports [dict create]
  set placed 0
  set worst 0
  foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry y inst
    if {[dict exists $ports $inst]} {
      continue
    }
    set moved [pack_near $inst $edge $y $edge $limit]
    if {$moved >= 0} {
      dict set ports $inst $y
      incr placed
      set worst [expr {max($worst, $moved)}]
    }
  }
  puts "ports: $placed port registers beside their pins, the farthest [format %.2f [micron $worst]] um off"

  set channel_end [lindex [dict get [slice_boxes] 0] 0]

  place_pin_registers

  # registers that a ready input reaches, behind its port registers
  set behind 0
  foreach port $::ready_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    foreach inst [reached_registers [$bterm getNet] 6] {
      if {![$inst isFixed] && [pack_near $inst $limit $y $limit $channel_end] >= 0} {
        incr behind
      }
    }
  }
  puts "ports: $behind registers that the ready inputs reach behind their port registers"

  # The core reset synchronizer feeds a high-fanout net that global placement leaves out, so it
  # is put on the spine at the middle of the die by hand.
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set spine_y [expr {([lindex [dict get [slice_boxes] 0] 3] + [lindex [dict get [slice_boxes] $::slice_columns] 1]) / 2}]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [$inst isFixed]} {
      continue
    }
    foreach pattern $::centre_registers {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        pack_near $inst [expr {$middle - $dbu}] $spine_y [$core xMin] $middle
      }
    }
  }
}

# SLICE PIN REGISTERS
# A register whose D or Q net reaches a slice pin, through at most one buffer or inverter, is
# put on the free sites in front of that pin, so the pin's net crosses its channel and does not
# run along it. A register that serves the same pin of both slices of a column goes between the
# two pins. A register that serves more than one column is a broadcast stage and stays with its
# region. The registers leave their regions, since the register in front of an outer-edge pin
# stands in no region of its column.
set pin_register_pins {rec_* bin_* cfg_* stat_* wb_* sh_*}

proc slice_pin_registers {} {
  set found [dict create]
  set bare {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_block $inst]} {
      continue
    }
    set column [block_column $inst]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![pin_listed $pin]} {
        continue
      }
      set net [signal_net $iterm]
      if {$net eq {}} {
        continue
      }
      lassign [$iterm getAvgXY] located x y
      if {!$located} {
        continue
      }
      set registers [expr {[$iterm isOutputSignal] ? [capturing_registers $net] : [launching_registers $net]}]
      if {[llength $registers] == 0} {
        lappend bare $pin
      }
      foreach register [lsort -unique $registers] {
        dict lappend found $register [list $column $x $y]
      }
    }
  }
  return [list $found $bare]
}

proc pin_listed {pin} {
  foreach pattern $::pin_register_pins {
    if {[string match $pattern $pin]} {
      return 1
    }
  }
  return 0
}

proc place_pin_registers {} {
  set core [[ord::get_db_block] getCoreArea]
  set placed 0
  set broadcast 0
  set worst 0
  lassign [slice_pin_registers] found bare
  dict for {register pins} $found {
    if {[$register isFixed]} {
      continue
    }
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]] > 1} {
      incr broadcast
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set x [expr {$x + [lindex $pin 1]}]
      set y [expr {$y + [lindex $pin 2]}]
    }
    set x [expr {round($x / [llength $pins])}]
    set y [expr {round($y / [llength $pins])}]
    set group [$register getGroup]
    if {$group ne "NULL"} {
      $group removeInst $register
    }
    if {[pack_near $register $x $y [$core xMin] [$core xMax]] < 0} {
      continue
    }
    incr placed
    set box [$register getBBox]
    foreach pin $pins {
      set distance [expr {abs([$box xCenter] - [lindex $pin 1]) + abs([$box yCenter] - [lindex $pin 2])}]
      set worst [expr {max($worst, $distance)}]
    }
  }
  puts "ports: $placed registers in front of their slice pins, the farthest [format %.2f [micron $worst]] um from a pin"
  puts "ports: $broadcast registers on slice pins of more than one column left to their regions"
  set groups [lsort -unique [lmap pin $bare {regsub {\[\d+\]$} $pin {}}]]
  puts "ports: [llength $bare] slice pins meet no register through one buffer: [join $groups {, }]"
}

# Registers whose inputs a net reaches through at most depth gates.
proc reached_registers {net depth} {
  set found [dict create]
  set front [list $net]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register $load]} {
          dict set found $load 1
        } elseif {![is_block $load] && ![dict exists $seen $load]} {
          dict set seen $load 1
          lappend next {*}[output_nets $load]
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc release_port_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [is_register $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# PORT BUFFERS BESIDE THEIR PINS
# Every port of the top meets one buffer. The port buffering puts each on its pin, and legal
# placement then pushes it aside in the crowded head, while the buffers that electrical repair
# had already put on a port net stand wherever repair put them. After legal placement every
# buffer farther than port_buffer_reach from its pin goes to the free site nearest the pin,
# where that is nearer. Its old site is not offered again, so a buffer that stays never finds
# another on its site.
set port_buffer_reach 5.0            ;# um

proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $inst
    }
  }
  return {}
}

# Clock inputs and tied outputs take no buffer.
proc unbuffered_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] == 0} {
    return 1
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq [$bterm getName]} {
        return 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc place_port_buffers {} {
  global port_buffer_reach
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [expr {round($port_buffer_reach * [$block getDbUnitsPerMicron])}]
  set wanted {}
  set moving [dict create]
  set bare {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [unbuffered_port $bterm]} {
      continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq {}} {
      lappend bare [$bterm getName]
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set box [$buffer getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    lappend wanted [list $buffer $x $y $distance]
    if {$distance > $reach} {
      dict set moving $buffer 1
    }
  }

  site_map placed
  set moved 0
  set worst 0
  foreach entry $wanted {
    lassign $entry buffer x y distance
    if {[dict exists $moving $buffer]} {
      set location [$buffer getLocation]
      set orient [$buffer getOrient]
      if {[pack_near $buffer $x $y [$core xMin] [$core xMax]] >= 0} {
        set box [$buffer getBBox]
        set now [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$now < $distance} {
          set distance $now
          incr moved
        } else {
          $buffer setPlacementStatus PLACED
          $buffer setOrient $orient
          $buffer setLocation {*}$location
        }
      }
      $buffer setPlacementStatus PLACED
    }
    set worst [expr {max($worst, $distance)}]
  }
  puts "ports: [llength $wanted] port buffers, $moved of [dict size $moving] beyond [format %.1f $port_buffer_reach] um moved nearer, the farthest [format %.2f [micron $worst]] um from its pin"
  puts "ports: [llength $bare] ports with loads meet no buffer[expr {[llength $bare] ? ": [join [lrange $bare 0 9] {, }]" : ""}]"
}

# READY TREES
# A ready input loads the enables of every register of its channel. Repair chains buffers
# along the edge for such a net, so the net gets a balanced tree here, clustered by place
# before electrical repair, and the tree is kept out of later repair.
set ready_tree_fanout {16 8 8}       ;# loads per buffer by level, from the leaves up
set ready_tree_cells {BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Loads of a net seen through its buffers, and those buffers.
proc flat_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [set next [single_output $inst]] ne {}} {
      lassign [flat_loads $next] more inner
      lappend loads {*}$more
      lappend buffers $inst {*}$inner
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets within three gates of a port that reach more loads than one buffer takes, nearest first.
# The enable reaches its registers in both senses, so an inverter's net counts as well.
proc wide_nets {port} {
  global ready_tree_fanout
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set wide {}
  set seen [list $net]
  set front [list $net]
  for {set depth 0} {$depth <= 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      set loads [lindex [flat_loads $net] 0]
      if {[llength $loads] > [lindex $ready_tree_fanout 0]} {
        lappend wide $net
      }
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_register $inst] || [is_block $inst] || [set out [single_output $inst]] eq {}} {
          continue
        }
        if {$out ni $seen} {
          lappend seen $out
          lappend next $out
        }
      }
    }
    set front $next
  }
  return $wide
}

proc build_tree {net name} {
  global ready_tree_fanout ready_tree_cells
  set block [ord::get_db_block]
  lassign [flat_loads $net] loads buffers
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers [lmap inst $buffers {$inst getName}]
  }

  set level 0
  set sinks [lmap iterm $loads {pin_name $iterm}]
  set made {}
  while {[llength $sinks] > [lindex $ready_tree_fanout $level]} {
    set fanout [lindex $ready_tree_fanout $level]
    set cell [lindex $ready_tree_cells $level]
    set located {}
    foreach pin $sinks {
      set box [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getBBox]
      lappend located [list [$box yCenter] [$box xCenter] $pin]
    }
    set located [lsort -integer -index 0 $located]
    set groups [expr {int(ceil(double([llength $located]) / $fanout))}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {int(double($group) * [llength $located] / $groups)}]
      set last [expr {int(double($group + 1) * [llength $located] / $groups) - 1}]
      set members [lrange $located $first $last]
      set x 0.0
      set y 0.0
      foreach member $members {
        set y [expr {$y + [lindex $member 0]}]
        set x [expr {$x + [lindex $member 1]}]
      }
      set count [llength $members]
      set location [list [micron [expr {$x / $count}]] [micron [expr {$y / $count}]]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap member $members {lindex $member 2}]] \
                    -location $location -buffer_name ${name}_tree -net_name ${name}_tree]
      set db_buffer [$block findInst [get_full_name $buffer]]
      lappend made $db_buffer
      lappend next "[$db_buffer getName]/A"
    }
    set sinks $next
    if {$level < [llength $ready_tree_fanout] - 1} {
      incr level
    }
  }
  foreach inst $made {
    set_dont_touch [$inst getName]
    set_dont_touch [[single_output $inst] getName]
  }
  set source [expr {$driver ne {} ? [[$driver getInst] getName] : "the port"}]
  puts "ready: $name, [llength $loads] loads from $source through [llength $made] buffers in $level levels"
}

proc build_ready_trees {} {
  global ready_ports
  foreach port $ready_ports {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
      continue
    }
    set index 0
    foreach net [wide_nets $port] {
      build_tree $net ${port}_[incr index]
    }
  }
}

# SLICE RESET ON THE UPPER LAYERS
# The slices' reset runs from the synchronizer at the middle of the die to all eight slices in one
# cycle, within the slices' 400 ps input budget. Repair spaced its repeaters for the lower layers,
# about 20 um apart, and the reset reached the east slices 220 ps late. The buffers that placement
# put on it go, and the net takes the upper layers, so that repair and the routers keep it there
# and new buffers on it inherit them.
set upper_layer_pins {g_slice*/rst_n}
set upper_layers M6-M7

proc buffer_root {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc route_upper_nets {} {
  global upper_layer_pins upper_layers
  set roots [dict create]
  foreach pattern $upper_layer_pins {
    foreach pin [get_pins $pattern] {
      set net [buffer_root [[sta::sta_to_db_pin $pin] getNet]]
      dict set roots [$net getName] [get_full_name $pin]
    }
  }
  dict for {name pin} $roots {
    lassign [flat_loads [[ord::get_db_block] findNet $name]] loads buffers
    if {[llength $buffers] > 0} {
      remove_buffers [lmap inst $buffers {$inst getName}]
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    {*}$::env(PNR_NET_LAYERS) $upper_layers [get_nets [$net getName]]
    puts "upper layers: [$net getName], [llength $loads] loads on $upper_layers, [llength $buffers] placement buffers removed"
  }
}

# SUPPLY STRAPS ON THE SLICES' PIN EDGES
# The slice is a whole number of mesh pitches tall, so one M6 strap of the slices' grid lies over
# the pins of each slice's upper edge, where the router can neither drop a via to a pin nor keep
# its wires clear of the strap. Such straps and their vias go before global routing. They go only
# then, because the placer reads the grid's blockages, and the same grid drawn without them from
# the start gave placements that overflowed up to 8.9% of the die.
proc clear_pin_edges {} {
  global block_master slice_edge_clearance
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $slice_edge_clearance]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      set box [$inst getBBox]
      lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set straps {}
  set vias {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
          continue
        }
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach edge $edges {
          lassign $edge x1 x2 y1 y2
          if {[$box xMin] < $x1 - $clearance || [$box xMax] > $x2 + $clearance} {
            continue
          }
          if {([$box yMin] < $y2 + $clearance && [$box yMax] > $y2 - $clearance)
              || ([$box yMin] < $y1 + $clearance && [$box yMax] > $y1 - $clearance)} {
            lappend straps $box
            break
          }
        }
      }
    }
  }
  set removed_vias 0
  foreach via $vias {
    foreach strap $straps {
      if {[$via xMin] >= [$strap xMin] && [$via xMax] <= [$strap xMax]
          && [$via yMin] >= [$strap yMin] && [$via yMax] <= [$strap yMax]} {
        odb::dbSBox_destroy $via
        incr removed_vias
        break
      }
    }
  }
  foreach strap $straps {
    odb::dbSBox_destroy $strap
  }
  puts "pin edges: [llength $straps] M6 straps and $removed_vias vias removed within $slice_edge_clearance um of the slices' edges"
}
