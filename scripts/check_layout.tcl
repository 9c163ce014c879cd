source [file join [file dirname [info script]] .. flow common.tcl]
open_tree_stage 12_final SS
read_spef $::env(FLOW_FINAL)/$level.spef
# Port budgets count from the mean clock arrival, which is taken again on the extracted wires.
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set failed 0

# Tightened limits for the bad case, which must fail every target
if {[info exists ::env(FLOW_LAYOUT_LIMITS)]} {
  source $::env(FLOW_LAYOUT_LIMITS)
}

# A miss that signoff/pending lists under LEVEL-layout-NAME, spaces as underscores, is printed
# as open and does not fail the check.
set pending_file signoff/pending
if {[info exists ::env(FLOW_PENDING)]} {
  set pending_file $::env(FLOW_PENDING)
}
set pending_keys {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      lappend pending_keys [lindex [string trim $line] 0]
    }
  }
  close $handle
}

proc judge {name value limit text {strict 0}} {
  global failed level pending_keys
  set key "$level-layout-[string map {{ } _} $name]"
  if {$strict ? $value < $limit : $value <= $limit} {
    puts [format "pass  %s" $name]
  } elseif {$key in $pending_keys} {
    puts [format "open  %s (%s is listed in signoff/pending)" $name $key]
  } else {
    puts [format "FAIL  %s" $name]
    incr failed
  }
  puts "      $text"
}

proc arrivals {pins side} {
  return [lmap pin $pins {get_property $pin arrival_${side}_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# CLOCK TREE WALK
# The pin one step back towards the clock port, with a flag for an inverting cell between them.
# The walk of get_fanin stops at register clock pins, so a flip-flop's driver is found from its net.
set clock_parents [dict create]
proc clock_parent {pin} {
  global clock_parents
  set name [get_full_name $pin]
  if {[dict exists $clock_parents $name]} {
    return [dict get $clock_parents $name]
  }
  set parent {}
  if {[get_property $pin direction] eq "output"} {
    foreach from [get_fanin -to $pin -pin_levels 1] {
      if {$from ne $pin && [llength [get_property $from clocks]] > 0} {
        set parent [list $from [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_inverter]]
        break
      }
    }
  } else {
    set drivers [lsearch -all -inline -not -exact [get_fanin -to $pin -pin_levels 1] $pin]
    if {$drivers eq {}} {
      set drivers [lmap from [get_fanin -to [get_nets -of_objects $pin] -pin_levels 1] {
        expr {[get_property $from direction] eq "output" ? $from : [continue]}
      }]
    }
    if {[llength $drivers] == 1} {
      set parent [list [lindex $drivers 0] 0]
    }
  }
  dict set clock_parents $name $parent
  return $parent
}

# Latest late and earliest early arrival below a tree pin, as {late pin early pin}. Where two
# branches part, the worst pair across them is the late arrival of one less the early arrival of
# the other, less the late minus early arrival at the parting pin, which both paths share.
proc skew_below {node} {
  global skew_children skew_edges skew_objects skew_worst
  set object [dict get $skew_objects $node]
  if {![dict exists $skew_children $node]} {
    return [list [get_property $object arrival_max_rise] $node [get_property $object arrival_min_rise] $node]
  }
  set late {}
  set early {}
  set branch 0
  foreach child [dict get $skew_children $node] {
    lassign [skew_below $child] child_late late_pin child_early early_pin
    lappend late [list $child_late $late_pin $branch]
    lappend early [list $child_early $early_pin $branch]
    incr branch
  }
  set late [lsort -real -decreasing -index 0 $late]
  set early [lsort -real -increasing -index 0 $early]
  if {$branch > 1} {
    set credit 0.0
    if {$node ne ""} {
      set credit [tcl::mathfunc::min {*}[lmap edge [dict get $skew_edges $node] {
        expr {[get_property $object arrival_max_$edge] - [get_property $object arrival_min_$edge]}
      }]]
    }
    set same [expr {[lindex $late 0 2] == [lindex $early 0 2]}]
    foreach {launch capture} [list [lindex $late 0] [lindex $early $same] [lindex $late $same] [lindex $early 0]] {
      set skew [expr {[lindex $launch 0] - [lindex $capture 0] - $credit}]
      if {$skew_worst eq {} || $skew > [lindex $skew_worst 0]} {
        set skew_worst [list $skew [lindex $launch 1] [lindex $launch 0] [lindex $capture 1] [lindex $capture 0] $node $credit]
      }
    }
  }
  return [list {*}[lrange [lindex $late 0] 0 1] {*}[lrange [lindex $early 0] 0 1]]
}

# Worst skew over every pair of the given clock pins, as {skew launch late capture early parting
# credit}. The pins take the rising edge, and a node reached on both edges gets the smaller credit.
proc flop_skew {pins} {
  global skew_children skew_edges skew_objects skew_worst
  set skew_children [dict create]
  set skew_edges [dict create]
  set skew_objects [dict create "" {}]
  foreach pin $pins {
    set node [get_full_name $pin]
    set object $pin
    set edge rise
    while {1} {
      set first [expr {![dict exists $skew_edges $node]}]
      if {!$first && $edge in [dict get $skew_edges $node]} {
        break
      }
      dict lappend skew_edges $node $edge
      dict set skew_objects $node $object
      set parent [clock_parent $object]
      if {$parent eq {}} {
        if {$first} {
          dict lappend skew_children "" $node
        }
        break
      }
      lassign $parent object inverting
      if {$inverting} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set child $node
      set node [get_full_name $object]
      if {$first} {
        dict lappend skew_children $node $child
      }
    }
  }
  set skew_worst {}
  skew_below ""
  return $skew_worst
}

# Skew and insertion are judged on the core clock; the ring clock's flip-flops have no path to it.
set flops {}
foreach pin [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  if {$clock_port in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend flops $pin
  }
}
set gates [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ ICG*"] -filter "name == GCLK"]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name $macro_clock_pins {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend macro_clocks [get_pins "[$inst getName]/$name"]
      }
    }
  }
}

# ROUTING AND SLACK
set handle [open $results/reports/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
judge "router violations" $markers 0 "$markers markers of the router's rule check on the final layout"
set setup [expr {-[sta::worst_slack -max]}]
set hold [expr {-[sta::worst_slack -min]}]
judge "setup at SS" $setup 0 [format "worst slack %.1f ps on extracted parasitics" [expr {-$setup}]]
judge "hold at SS" $hold 0 [format "worst slack %.1f ps on extracted parasitics" [expr {-$hold}]]

# INSERTION AND SKEW WITH OCV
# Both are judged with the derates of the constraints. Skew covers every pair of flip-flops on the
# core clock, one clocked late and the other early, and credits the path that they share.
set late [arrivals $flops max]
set insertion [tcl::mathfunc::max {*}$late]
set latest_flop [get_full_name [lindex $flops [lsearch -exact $late $insertion]]]
lassign [flop_skew $flops] skew launch launch_late capture capture_early parting credit
if {$parting eq ""} {
  set parting "no shared pin"
}

# Nominal arrivals are printed beside them, and the macro offset below is counted without derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [arrivals $flops max]
set longest [tcl::mathfunc::max {*}$nominal]
set shortest [tcl::mathfunc::min {*}$nominal]
judge "flip-flop skew at SS" $skew $skew_limit \
  [format "%.1f ps, worst over every pair of the %d flip-flops on %s, one late against the other early with OCV, less the common path's pessimism, limit %g ps\n      %s late at %.1f ps against %s early at %.1f ps, %.1f ps credited at %s; nominal spread %.1f ps" \
    $skew [llength $flops] $clock_port $skew_limit $launch $launch_late $capture $capture_early $credit $parting [expr {$longest - $shortest}]]
judge "insertion delay at SS" $insertion $insertion_limit \
  [format "latest arrival %.1f ps with OCV at %s, limit %g ps; nominal %.1f to %.1f ps at the flip-flops" \
    $insertion $latest_flop $insertion_limit $shortest $longest]

# MACRO CLOCK OFFSET
# The top has no SRAMs of its own, and its slices are balanced by the tree builder.
set register_mean [mean $nominal]
if {[llength $macro_clocks] > 0} {
  set offsets [lmap pin $macro_clocks {expr {$register_mean - [get_property $pin arrival_max_rise]}}]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set miss [expr {max($macro_clock_lead - $low, $high - $macro_clock_lead)}]
  judge "macro clock offset" $miss $macro_clock_window \
    [format "macro clock pins %.1f ps to %.1f ps ahead of the register mean of %.1f ps, aim %.0f +- %.0f ps, to cover most of the macros' 50 ps input hold" \
      $low $high $register_mean $macro_clock_lead $macro_clock_window]
} else {
  puts "n/a   macro clock offset"
  puts [format "      no SRAM clock pins at this level; register mean %.1f ps" $register_mean]
}

# CLOCK GATES
if {[llength $gates] > 0} {
  set gate_slew [tcl::mathfunc::max {*}[lmap pin $gates {get_property $pin slew_max_rise}]]
  judge "clock gate outputs" $gate_slew $clock_slew_limit \
    [format "%d gates, slowest output edge %.1f ps, limit %.0f ps" [llength $gates] $gate_slew $clock_slew_limit]
} else {
  puts "n/a   clock gate outputs"
  puts "      no clock gates at this level"
}

# CLOCK EDGES
# Every pin on the clock network: trunk, tree and branch cells, gates, flip-flops and macros.
set clock_pins [concat $flops $gates $macro_clocks]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clock_)} [$inst getName]]} {
    lappend clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
set clock_slew [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max_rise}]]
judge "clock transitions" $clock_slew $clock_slew_limit \
  [format "slowest edge on %d clock pins %.1f ps, limit %.0f ps" [llength $clock_pins] $clock_slew $clock_slew_limit]

# CELL SHARES
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
# The share must stay under its limit, and is judged as printed, to a hundredth of a percent, so
# that a share printed as the limit never passes.
set hold_share [expr {round(10000.0 * $hold_area / $cell_area) / 100.0}]
judge "hold buffers" $hold_share $hold_share_limit \
  [format "%.1f um2 of %.1f um2 of cells, %.2f %%, limit under %g %% (aim %.0f %%)" $hold_area $cell_area $hold_share $hold_share_limit $hold_share_aim] 1
set slvt_share [expr {100.0 * $slvt / $cells}]
judge "SLVT cells" $slvt_share $slvt_share_limit \
  [format "%d of %d cells, %.1f %%, limit %.0f %% (aim %.0f %%)" $slvt $cells $slvt_share $slvt_share_limit $slvt_share_aim]

# UTILIZATION
# The start counts the synthesized cells with their scan twins and the macros, as the floorplan
# was sized; the final figure counts every placed cell but fill.
# A B0 layout keeps the A0 floorplan, whose folder FLOW_FLOORPLAN then names.
set floorplan $results/floorplan
if {[info exists ::env(FLOW_FLOORPLAN)]} {
  set floorplan $::env(FLOW_FLOORPLAN)
}
set handle [open $floorplan/size.json]
set facts [read $handle]
close $handle
regexp {"cell_area": ([0-9.eE+-]+)} $facts -> start_cells
regexp {"scan_area": ([0-9.eE+-]+)} $facts -> start_scan
set macro_area 0.0
foreach {-> width height} [regexp -all -inline {"master": "[^"]*", "width": ([0-9.]+), "height": ([0-9.]+)} $facts] {
  set macro_area [expr {$macro_area + $width * $height}]
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set start [expr {100.0 * ($start_cells + $start_scan + $macro_area) / $core_area}]
if {[info exists utilization]} {
  judge "starting utilization" [expr {abs($start - 100 * $utilization)}] 1.0 \
    [format "%.1f %% of %.1f um2, aim %.0f %%" $start $core_area [expr {100 * $utilization}]]
} else {
  puts "n/a   starting utilization"
  puts [format "      %.1f %% of %.1f um2; the outline follows the slices and channels" $start $core_area]
}

set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set placed [expr {$placed + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set final [expr {100.0 * $placed / $core_area}]
if {[info exists final_utilization_limit]} {
  judge "final utilization" $final $final_utilization_limit \
    [format "%.1f %% with taps and macros, limit %.0f %%" $final $final_utilization_limit]
} else {
  puts "n/a   final utilization"
  puts [format "      %.1f %% with taps and blocks" $final]
}

puts "layout checks: $failed failed"
exit [expr {$failed > 0}]
