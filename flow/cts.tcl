source [file join [file dirname [info script]] common.tcl]
open_stage 7_resize
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set balanced_gates {}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the macros a branch of their own, clocked far ahead of the registers,
# so their clock pins wait until the register tree stands and then hang on a tap of it.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      dict lappend macro_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# GATES BY PLACE
# Synthesis splits the registers of one enable over small gates in bit order, which the placer
# then spreads apart: one gate's registers lay up to 195 ps of wire from it. The registers of an
# enable are therefore shared out again among its gates by place, in groups cut in halves along
# their longer side until each is small enough and no wider than the span, and each gate moves to
# the middle of its group. Gates that share an enable and a clock are alike, so a group beyond
# their number gets a copy of one.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_groups {iterms size span} {
  set points {}
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $iterms]
  if {$count <= $size && [micron [expr {max($width, $height)}]] <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  if {$count > $size} {
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {$size * (($groups + 1) / 2)}]
  } else {
    # A small group that is still too wide is cut at its widest gap.
    set cut 1
    set gap -1
    for {set i 1} {$i < $count} {incr i} {
      set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
  }
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [place_groups $low $size $span] [place_groups $high $size $span]]
}

# Repair buffers the enables and the scan enable into trees, so gates are matched by the nets
# ahead of those buffers.
proc enable_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

if {[info exists clock_gate_direct_sinks]} {
  set enables [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend enables [list [enable_root [[$inst findITerm ENA] getNet]] [[$inst findITerm CLK] getNet] [enable_root [[$inst findITerm SE] getNet]]] $inst
    }
  }
  set copies 0
  set dropped 0
  dict for {key gates} $enables {
    set clock_pins {}
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend clock_pins $iterm
        }
      }
    }
    set index 0
    foreach group [place_groups $clock_pins $clock_gate_direct_sinks $clock_gate_group_span] {
      if {$index < [llength $gates]} {
        set gate [lindex $gates $index]
        set net [[$gate findITerm GCLK] getNet]
      } else {
        set model [lindex $gates 0]
        set gate [odb::dbInst_create $block [$model getMaster] "[$model getName]_copy$index"]
        [$gate findITerm ENA] connect [[$model findITerm ENA] getNet]
        [$gate findITerm CLK] connect [[$model findITerm CLK] getNet]
        [$gate findITerm SE] connect [[$model findITerm SE] getNet]
        set net [odb::dbNet_create $block "[$model getName]_copy${index}_gclk"]
        [$gate findITerm GCLK] connect $net
        incr copies
      }
      set total_x 0
      set total_y 0
      foreach iterm $group {
        lassign [pin_point $iterm] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set count [llength $group]
      $gate setLocation [expr {int($total_x / $count)}] [expr {int($total_y / $count)}]
      $gate setPlacementStatus PLACED
      incr index
    }
    foreach gate [lrange $gates $index end] {
      set net [[$gate findITerm GCLK] getNet]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "clock: registers shared out by place among [dict size $enables] enables' gates, $copies gates copied, $dropped dropped"
  detailed_placement
}

# GATE SIZES
# Each gate takes the size that its cluster of flip-flops asks for. Behind an ICGx4 the tree
# builder puts one more buffer level, which the whole tree then pays for in its balance.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  foreach {least master} $clock_gate_sizes {
    if {$sinks >= $least} {
      set size $master
    }
  }
  $inst swapMaster [$db findMaster $size]
}
detailed_placement

# CLOCK TRUNK
# A chain of placed inverters runs from the clock port up the west channel to the spine and along
# it to the middle of the slice columns, and a balanced tree leads from there to each column. A
# column ends in a slice tap, which clocks its two slice pins, and in feeds to register taps in
# the spine, at the column and where the vertical channels beside it meet the spine. The top's
# own sinks hang on the nearest register tap, below which the tree builder works. Every place is
# taken from the slices, their clock pins and the core, so the trunk follows a changed floorplan.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_stage {name net x y {master {}}} {
  global block db clock_trunk_cell trunk_cells
  if {$master eq {}} {
    set master $clock_trunk_cell
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  return $output
}

proc point_along {points distance} {
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {double($distance) / $length}]
      return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

proc path_length {points} {
  set length 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

# Stages stand at equal steps along the path, the last one at its end, and only the first few
# may be placed. The first step out of a branch point may be shorter, since the cell there
# drives both branches.
proc trunk_path {net points count {stages -1} {first 0}} {
  global trunk_index
  set length [path_length $points]
  if {$stages < 0} {
    set stages $count
  }
  for {set step 1} {$step <= $stages} {incr step} {
    set distance [expr {$length * $step / double($count)}]
    if {$first > 0} {
      set distance [expr {$first + ($length - $first) * ($step - 1) / double(max(1, $count - 1))}]
    }
    lassign [point_along $points $distance] x y
    set net [trunk_stage clock_trunk_[incr trunk_index] $net $x $y]
  }
  return $net
}

# A node of the column tree feeds the middles of the two halves of its columns. Both branches
# get as many stages as the longer one needs, so they stay balanced.
proc tree_branches {x y taps} {
  global hop
  set halves [list $taps]
  if {[llength $taps] > 1} {
    set middle [expr {[llength $taps] / 2}]
    set halves [list [lrange $taps 0 [expr {$middle - 1}]] [lrange $taps $middle end]]
  }
  set ends {}
  set longest 0
  foreach half $halves {
    set end [list [expr {([lindex $half 0 0] + [lindex $half end 0]) / 2.0}] [lindex $half 0 1]]
    lappend ends $end
    set longest [expr {max($longest, [path_length [list [list $x $y] $end]])}]
  }
  set first [expr {min($longest, $hop / 2.0)}]
  return [list $halves $ends [expr {1 + int(ceil(($longest - $first) / $hop))}] $first]
}

proc at_tap {x y taps} {
  return [expr {[llength $taps] == 1 && [lindex $taps 0 0] == $x && [lindex $taps 0 1] == $y}]
}

proc tree_depth {x y taps} {
  if {[at_tap $x $y $taps]} {
    return 0
  }
  lassign [tree_branches $x $y $taps] halves ends count
  set depth 0
  foreach half $halves end $ends {
    set depth [expr {max($depth, [tree_depth {*}$end $half])}]
  }
  return [expr {$depth + $count}]
}

# Each column ends in a slice tap and, beside it on the same net, one register feed for each
# place of register taps. The feeds are buffers, so the register taps behind them take the slice
# tap's sense. The trunk's inverters must come in pairs, so a column behind an even count takes
# one more stage.
proc column_taps {net x y column depth} {
  global tap_nets register_nets register_points trunk_index clock_trunk_buffer hop
  if {$depth % 2 == 0} {
    set net [trunk_stage clock_trunk_[incr trunk_index] $net $x $y]
  }
  dict set tap_nets $column [trunk_stage clock_tap_$column $net $x $y]
  set register_feeds [dict create]
  foreach point $register_points {
    lassign $point point_x point_y point_column index
    if {$point_column != $column} {
      continue
    }
    if {![dict exists $register_feeds $point_x]} {
      dict set register_feeds $point_x [trunk_stage clock_register_feed_$index $net $x $y $clock_trunk_buffer]
    }
    set feed [dict get $register_feeds $point_x]
    # An outer tap lies a slice height down its channel, so inverter pairs carry the feed there.
    if {[string match outer_* [lindex $point 4]]} {
      set path [list [list $x $y] [list $point_x $y] [list $point_x $point_y]]
      set count [expr {int(ceil([path_length $path] / $hop))}]
      set count [expr {$count + $count % 2}]
      set feed [trunk_path $feed $path [expr {$count + 1}] $count]
    }
    dict set register_nets $index [trunk_stage clock_register_tap_$index $feed $point_x $point_y]
  }
}

proc trunk_tree {net x y taps depth} {
  if {[at_tap $x $y $taps]} {
    column_taps $net $x $y [lindex $taps 0 2] $depth
    return
  }
  lassign [tree_branches $x $y $taps] halves ends count first
  foreach half $halves end $ends {
    set path [list [list $x $y] $end]
    if {[llength $half] == 1} {
      set feed [trunk_path $net $path $count [expr {$count - 1}] $first]
      column_taps $feed {*}$end [lindex $half 0 2] [expr {$depth + $count - 1}]
    } else {
      trunk_tree [trunk_path $net $path $count $count $first] {*}$end $half [expr {$depth + $count}]
    }
  }
}

set register_tree_nets {}
set other_tree_nets {}
if {[info exists clock_trunk] && $clock_trunk} {
  set hop [expr {$clock_trunk_hop * [$block getDbUnitsPerMicron]}]
  set trunk_cells {}
  set trunk_index 0
  set core [$block getCoreArea]

  # Slices by column, south to north
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
  }
  set taps {}
  set spine_centres {}
  set spine_half 0
  set channel_edges [list [$core xMin]]
  set south_low [$core yMax]
  set north_high [$core yMin]
  foreach column [lsort -integer [dict keys $columns]] {
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
      [dict get $columns $column]]
    lassign $slices south north
    lappend spine_centres [expr {([[$south getBBox] yMax] + [[$north getBBox] yMin]) / 2.0}]
    set spine_half [expr {max($spine_half, ([[$north getBBox] yMin] - [[$south getBBox] yMax]) / 2.0)}]
    lappend channel_edges [[$south getBBox] xMin] [[$south getBBox] xMax]
    set south_low [expr {min($south_low, [[$south getBBox] yMin])}]
    set north_high [expr {max($north_high, [[$north getBBox] yMax])}]
    set pins_x 0
    foreach slice $slices {
      set pins_x [expr {$pins_x + [lindex [centre [$slice findITerm $block_clock_pin]] 0]}]
    }
    lappend taps [list [expr {double($pins_x) / [llength $slices]}] 0 [llength $taps] $slices]
  }
  lappend channel_edges [$core xMax]
  set outer_south_y [expr {([$core yMin] + $south_low) / 2.0}]
  set outer_north_y [expr {($north_high + [$core yMax]) / 2.0}]
  set spine_y [expr {[tcl::mathop::+ {*}$spine_centres] / [llength $spine_centres]}]
  set taps [lmap tap $taps {lreplace $tap 1 1 $spine_y}]
  set head_x [expr {([lindex $channel_edges 0] + [lindex $channel_edges 1]) / 2.0}]
  set root_x [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2.0}]

  # Register taps
  # One stands at each column in the spine, two where each vertical channel meets the spine, one
  # for either half of the channel, and two where it meets the outer channels, for the writeback
  # chain stages there. Each is fed from the nearest column.
  set register_points {}
  foreach tap $taps {
    lappend register_points [list [lindex $tap 0] $spine_y [lindex $tap 2] [llength $register_points] spine]
  }
  foreach {west east} $channel_edges {
    set x [expr {($west + $east) / 2.0}]
    set pick {}
    foreach tap $taps {
      if {$pick eq {} || abs([lindex $tap 0] - $x) < $nearest} {
        set pick [lindex $tap 2]
        set nearest [expr {abs([lindex $tap 0] - $x)}]
      }
    }
    foreach side {south north} {
      lappend register_points [list $x $spine_y $pick [llength $register_points] $side]
    }
    foreach side {south north} y [list $outer_south_y $outer_north_y] {
      lappend register_points [list $x $y $pick [llength $register_points] outer_$side]
    }
  }

  # Head and spine
  set port [$block findBTerm $clock_port]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set sinks [$port_net getITerms]
  set points [list [list $pin_x $pin_y] [list $head_x $pin_y] [list $head_x $spine_y] [list $root_x $spine_y]]
  set tree_taps [lmap tap $taps {lrange $tap 0 2}]
  set count [expr {int(ceil([path_length $points] / $hop))}]
  if {($count + 1 + [tree_depth $root_x $spine_y $tree_taps]) % 2 == 1} {
    incr count
  }

  set net [trunk_stage clock_trunk_0 $port_net $pin_x $pin_y]
  set net [trunk_path $net $points $count]

  # Column tree
  set tap_nets [dict create]
  set register_nets [dict create]
  trunk_tree $net $root_x $spine_y $tree_taps [expr {$count + 1}]

  # Gated taps
  # A clock gate adds its own delay ahead of its registers, which the tree builder does not see,
  # so the gates of each register tap hang on a tap of their own beside it. Both are fed alike,
  # and the balance below measures each at its registers.
  foreach index [dict keys $register_nets] {
    set tap [driver_inst [dict get $register_nets $index]]
    lassign [$tap getLocation] x y
    dict set register_nets g$index [trunk_stage clock_register_gated_$index [[$tap findITerm A] getNet] $x $y \
      [[$tap getMaster] getName]]
  }

  # Sinks onto the taps
  set slice_columns [dict create]
  foreach tap $taps {
    foreach slice [lindex $tap 3] {
      dict set slice_columns $slice [lindex $tap 2]
    }
  }
  set moved [dict create]
  set gate_taps [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[dict exists $slice_columns $inst]} {
      $iterm connect [dict get $tap_nets [dict get $slice_columns $inst]]
      continue
    }
    # Sinks off the spine take the nearest tap of their half: a channel's, or an outer one.
    lassign [centre $iterm] x y
    set pick {}
    set in_spine [expr {abs($y - $spine_y) <= $spine_half}]
    set side [expr {$y < $spine_y ? "south" : "north"}]
    foreach point $register_points {
      if {[lindex $point 4] ni [list $side [expr {$in_spine ? "spine" : "outer_$side"}]]} {
        continue
      }
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$pick eq {} || $distance < $nearest} {
        set pick [lindex $point 3]
        set nearest $distance
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pick g$pick
      dict set gate_taps $inst $pick
    }
    $iterm connect [dict get $register_nets $pick]
    dict incr moved $pick
  }
  # Below a tap the tree builder reaches a clock gate's own net only when it is named as well. A
  # gate with few registers drives them itself and rides with its tap; a larger one gets a tree
  # of its own and is balanced by itself.
  dict for {gate index} $gate_taps {
    set net [[$gate findITerm GCLK] getNet]
    if {[llength [$net getITerms]] - 1 > $clock_gate_direct_sinks} {
      lappend register_tree_nets [$net getName]
      lappend ::balanced_gates $gate
    }
  }
  foreach point $register_points {
    lassign $point x y column index
    set gated [dict get $register_nets g$index]
    set count [expr {[dict exists $moved g$index] ? [dict get $moved g$index] : 0}]
    if {$count > 0} {
      lappend register_tree_nets [$gated getName]
    } else {
      set inst [driver_inst $gated]
      set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $gated
      dict unset register_nets g$index
    }
    set net [dict get $register_nets $index]
    set count [expr {[dict exists $moved $index] ? [dict get $moved $index] : 0}]
    puts [format "clock: register tap %d of column %d at x %.1f um (%s), %d sinks, %d gates beside" $index $column \
      [micron $x] [lindex $point 4] $count [expr {[dict exists $moved g$index] ? [dict get $moved g$index] : 0}]]
    if {$count > 0} {
      lappend register_tree_nets [$net getName]
      continue
    }
    # A tap with no sinks goes, with the cells that fed only it, up to a shared feed.
    dict unset register_nets $index
    set inst [driver_inst $net]
    while {$inst ne {} && [regexp {^clock_(trunk|register_tap|register_feed)_} [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} {
        break
      }
      set input [[$inst findITerm A] getNet]
      set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set inst [driver_inst $input]
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_name $source] ne $clock_port} {
        lappend other_tree_nets [[[$block findBTerm [get_name $source]] getNet] getName]
      }
    }
  }

  # Trunk wires
  # The wires between trunk cells take a wide, widely spaced rule on the upper layers, against
  # resistance and coupling on the long runs. Holding a net to its layers is a command of the
  # router, not of OpenROAD, so it comes from the tool settings.
  create_ndr -name clock_trunk -width *$clock_trunk_rule_scale -spacing *$clock_trunk_rule_scale
  foreach inst $trunk_cells {
    set net [[$inst findITerm Y] getNet]
    if {$net ni [concat [dict values $tap_nets] [dict values $register_nets]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      {*}$::env(PNR_NET_LAYERS) $clock_trunk_layers [get_nets [$net getName]]
    }
  }
  puts [format "clock: trunk of %d cells from (%.1f, %.1f) um, head at x %.1f um, spine at y %.1f um, root at x %.1f um" \
    [llength $trunk_cells] [micron $pin_x] [micron $pin_y] [micron $head_x] [micron $spine_y] [micron $root_x]]
  detailed_placement
}

# REGISTER TREE
# The tree builder lands on seven or eight levels after small changes of the placement, which
# moves the insertion delay by 20 ps. Cluster settings are tried in turn until the last flip-flop
# is clocked within the aim; failing that, the best of them is built again. Behind a trunk the
# tree builder starts at the register taps, with cells of its own, and at the ports of the other
# clocks as without one.
proc build_tree {diameter leaf} {
  global clock_buffers clock_root_buffer clock_max_skew register_tree_nets other_tree_nets
  global clock_trunk_tree_buffers clock_trunk_tree_root clock_trunk_tree_leaf
  estimate_parasitics -placement
  # The skew bound is an option of the tool, not of OpenROAD, so its name comes from the tool settings.
  set skew [list $::env(PNR_CTS_SKEW_OPTION) $clock_max_skew]
  if {[llength $register_tree_nets] == 0} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$skew \
      -sink_clustering_max_diameter $diameter -sink_clustering_buffer $leaf
  } else {
    if {[llength $other_tree_nets] > 0} {
      clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$skew \
        -sink_clustering_max_diameter $diameter -sink_clustering_buffer $leaf -clk_nets $other_tree_nets
    }
    clock_tree_synthesis -buf_list $clock_trunk_tree_buffers -root_buf $clock_trunk_tree_root {*}$skew \
      -sink_clustering_max_diameter $diameter -sink_clustering_buffer $clock_trunk_tree_leaf \
      -clk_nets $register_tree_nets
  }
  estimate_parasitics -placement
}

set flops [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set best {}
foreach {diameter leaf} $clock_tree_trials {
  build_tree $diameter $leaf
  set latest [tcl::mathfunc::max {*}[lmap pin $flops {get_property $pin arrival_max_rise}]]
  puts [format "clock: clusters of %s um under %s, last flip-flop at %.1f ps" $diameter $leaf $latest]
  if {$best eq {} || $latest < [lindex $best 0]} {
    set best [list $latest $diameter $leaf]
  }
  if {$latest <= $clock_latency_aim} {
    break
  }
}
lassign $best latest best_diameter best_leaf
if {$best_diameter != $diameter || $best_leaf ne $leaf} {
  build_tree $best_diameter $best_leaf
}

# LONG TREE WIRES
# Below a clock gate whose registers lie at both ends of the block, the tree builder's upper
# levels run long wires whose loads see a slow edge once routed. Buffers on those wires keep the
# edges within the limit. A trunk's wires are laid out by hand, so a level with one skips this.
if {[info exists clock_repair_wire] && $clock_repair_wire > 0} {
  repair_clock_nets -max_wire_length $clock_repair_wire
  estimate_parasitics -placement
}

# BALANCE WITH THE SLICES
# A slice's registers are clocked its own latency after its clock pin, as the max_clock_tree_path
# arc of its timing view gives it at the pin's slew. Each register tap's tree and each column's
# slices are held to the latest slice registers, the trees a little after them: one that comes
# early gets delay cells behind its tap, as many as its lead rounds to. Slices are never delayed
# for a late tree. The shader ports are timed from the mean arrival at the top's registers, and
# slices clocked after it need hold buffers on their shader inputs.
proc block_clock_latency {pin slew} {
  set handle [open $::env(FLOW_BLOCK_LIB_SS)]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
  set low [lindex $index [expr {$point - 1}]]
  set share [expr {($slew - $low) / ([lindex $index $point] - $low)}]
  set before [lindex $values [expr {$point - 1}]]
  return [expr {$before + ([lindex $values $point] - $before) * $share}]
}

proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $::balanced_gates} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        lappend sinks [get_pins [pin_name $iterm]]
      }
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slice_register_time {slices} {
  global block_clock_pin
  set pins [lmap slice $slices {get_pins "[$slice getName]/$block_clock_pin"}]
  return [mean [lmap pin $pins {expr {[get_property $pin arrival_max_rise] + \
    [block_clock_latency $block_clock_pin [get_property $pin slew_max_rise]]}}]]
}

if {[llength $register_tree_nets] > 0} {
  # CLOCK GATES
  # The tree builder balances no gated branch against its tap's other registers, so a gate at a
  # leaf of its tap's tree clocks its registers a gate and a tree later than the rest. A late gate
  # climbs its tap's tree a level a round, and an early one gets delay cells as a tap does.
  set gates $::balanced_gates

  # DELAY CELLS
  set delay_index 0
  for {set round 1} {$round <= $clock_trunk_balance_rounds} {incr round} {
    set times [dict create]
    dict for {column net} $tap_nets {
      dict set times slices_$column [slice_register_time [lindex $taps $column 3]]
    }
    dict for {index net} $register_nets {
      set sinks [tree_sinks $net]
      if {[llength $sinks] > 0} {
        dict set times registers_$index [mean [lmap pin $sinks {get_property $pin arrival_max_rise}]]
      }
    }
    foreach gate $gates {
      set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
      if {[llength $sinks] > 0} {
        dict set times gate_[lsearch -exact $gates $gate] [mean [lmap pin $sinks {get_property $pin arrival_max_rise}]]
      }
    }
    set slice_times [lmap key [dict keys $times slices_*] {dict get $times $key}]
    set register_times [lmap key [concat [dict keys $times registers_*] [dict keys $times gate_*]] {dict get $times $key}]
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}$slice_times]
    }
    set aims [dict create]
    dict for {key time} $times {
      dict set aims $key [expr {[string match slices_* $key] ? $latest : $latest + $clock_trunk_slice_lead}]
    }
    puts [format "clock: round %d, slice registers at %.1f to %.1f ps, top registers at %.1f to %.1f ps" $round \
      [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times] \
      [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times]]
    set added 0
    dict for {key time} $times {
      set cells [expr {int(round(([dict get $aims $key] - $time) / $clock_trunk_delay_step))}]
      lassign [split $key _] kind index
      if {$kind eq "gate" && $cells < 0} {
        set clock_pin [[lindex $gates $index] findITerm CLK]
        set driver [driver_inst [$clock_pin getNet]]
        if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
          continue
        }
        set parent [[$driver findITerm A] getNet]
        set above [driver_inst $parent]
        if {$above ne {} && ![regexp {^clock_} [$above getName]]} {
          $clock_pin disconnect
          $clock_pin connect $parent
          incr added
        }
        continue
      }
      if {$cells <= 0} {
        continue
      }
      if {$kind eq "slices"} {
        set pins [lmap slice [lindex $taps $index 3] {get_pins "[$slice getName]/$block_clock_pin"}]
      } elseif {$kind eq "gate"} {
        set pins [list [get_pins [pin_name [[lindex $gates $index] findITerm CLK]]]]
      } else {
        set pins {}
        foreach iterm [[dict get $register_nets $index] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [get_pins [pin_name $iterm]]
          }
        }
      }
      for {set cell 0} {$cell < $cells} {incr cell} {
        set name clock_delay_[incr delay_index]
        insert_buffer -buffer_cell $clock_trunk_delay_cell -load_pins $pins -buffer_name $name -net_name ${name}_clk
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    puts "clock: $added delay cells added or gates moved up"
    detailed_placement
    estimate_parasitics -placement
  }
  # Repair behind the tree must leave the trunk, its taps and the delay cells as they are.
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|tap|register_feed|register_tap|register_gated|delay)_} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# TAPS
# Only nets ahead of every clock gate may feed the macros, so the tree is walked from the port
# through its buffers and stops at the gates.
set taps {}
set pending [list [[$block findBTerm $clock_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend pins [centre $iterm]
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && [regexp {^BUF} [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$driver eq {}} {
    set arrival 0.0
  } else {
    set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
  }
  lappend taps [list $net $arrival $pins]
}
puts "clock: [llength $taps] nets ahead of the clock gates"

# MACRO BRANCHES
# Each macro gets a strong buffer beside its clock pins, which load 25 fF each, and a second one
# on the tap, which keeps the long wire between them off the register tree. The tap is the net
# whose arrival plus the branch delay comes nearest to the register mean less the lead. The branch
# delay is measured and the tap chosen again, since the first guess leaves out the wire.
set leaf_mean [mean_register_arrival]
set target [expr {$leaf_mean - $macro_clock_lead}]
puts [format "clock: register mean %.1f ps, macro target %.1f ps" $leaf_mean $target]
set branch_delay [dict create]
set branches [dict create]
set index 0
dict for {inst iterms} $macro_pins {
  dict set branch_delay $inst $macro_branch_guess
  dict set branch_distance $inst 0.0
  set tap_buffer [odb::dbInst_create $block [$db findMaster $macro_tap_buffer] clock_macro_tap_$index]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clock_macro_buffer_$index]
  set middle [odb::dbNet_create $block clock_macro_branch_$index]
  set net [odb::dbNet_create $block clock_macro_$index]
  $middle setSigType CLOCK
  $net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $middle
  [$buffer findITerm A] connect $middle
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [centre [lindex $iterms 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $tap_buffer setPlacementStatus PLACED
  dict set branches $inst [list $tap_buffer $buffer]
  incr index
}

proc hang_branch {buffers net pin} {
  set tap_buffer [lindex $buffers 0]
  set input [$tap_buffer findITerm A]
  $input disconnect
  $input connect $net
  $tap_buffer setLocation [lindex $pin 0] [lindex $pin 1]
}

set best [dict create]
for {set round 0} {$round <= $macro_clock_rounds} {incr round} {
  dict for {inst buffers} $branches {
    if {$round == $macro_clock_rounds} {
      lassign [dict get $best $inst] error net pin arrival distance
    } else {
      if {[dict exists $best $inst] && [lindex [dict get $best $inst] 0] < $macro_clock_tolerance} {
        continue
      }
      lassign [centre [lindex [dict get $macro_pins $inst] 0]] x y
      set pick {}
      foreach tap $taps {
        lassign $tap tap_net tap_arrival pins
        foreach tap_pin $pins {
          set tap_distance [micron [expr {abs([lindex $tap_pin 0] - $x) + abs([lindex $tap_pin 1] - $y)}]]
          # A longer branch wire gives the macro buffer a slow edge once routed.
          if {[info exists macro_tap_reach] && $tap_distance > $macro_tap_reach} {
            continue
          }
          set delay [expr {[dict get $branch_delay $inst] + $macro_wire_delay * ($tap_distance - [dict get $branch_distance $inst])}]
          set miss [expr {abs($tap_arrival + $delay - $target) + $macro_tap_cost * $tap_distance}]
          if {$pick eq {} || $miss < [lindex $pick 0]} {
            set pick [list $miss $tap_net $tap_pin $tap_arrival $tap_distance]
          }
        }
      }
      lassign $pick miss net pin arrival distance
    }
    hang_branch $buffers $net $pin
    dict set chosen $inst [list $net $pin $arrival $distance]
  }
  detailed_placement
  estimate_parasitics -placement
  set worst 0.0
  dict for {inst buffers} $branches {
    lassign [dict get $chosen $inst] net pin arrival distance
    set at [get_property [get_pins [pin_name [lindex [dict get $macro_pins $inst] 0]]] arrival_max_rise]
    set error [expr {abs($at - $target)}]
    dict set branch_delay $inst [expr {$at - $arrival}]
    dict set branch_distance $inst $distance
    if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $error $net $pin $arrival $distance]
    }
    set worst [expr {max($worst, $error)}]
    puts [format "clock: %s tap at %.1f ps, %.1f um away, pins at %.1f ps" [$inst getName] $arrival $distance $at]
  }
  set leaf_mean [mean_register_arrival]
  puts [format "clock: round %d, macro clock pins within %.1f ps of the target, register mean now %.1f ps" \
    $round $worst $leaf_mean]
  set target [expr {$leaf_mean - $macro_clock_lead}]
}
foreach buffers [dict values $branches] {
  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
  }
}

detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_cts

save_stage 8_cts
