source [file join [file dirname [info script]] common.tcl]
open_stage 7_resize
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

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

# REGISTER TREE
# The tree builder lands on seven or eight levels after small changes of the placement, which
# moves the insertion delay by 20 ps. Cluster settings are tried in turn until the last flip-flop
# is clocked within the aim; failing that, the best of them is built again.
proc build_tree {diameter leaf} {
  global clock_buffers clock_root_buffer clock_max_skew
  estimate_parasitics -placement
  # The skew bound is an option of the tool, not of OpenROAD, so its name comes from the tool settings.
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    $::env(PNR_CTS_SKEW_OPTION) $clock_max_skew \
    -sink_clustering_max_diameter $diameter -sink_clustering_buffer $leaf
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

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
