source [file join [file dirname [info script]] .. flow common.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set report $::env(FLOW_FLAT_REPORT)
set slice_netlist $::env(FLOW_SLICE_NETLIST)
set slice_spef $::env(FLOW_SLICE_SPEF)
set failed 0

# Limits of the bad case
if {[info exists ::env(FLOW_FLAT_LIMITS)]} {
  source $::env(FLOW_FLAT_LIMITS)
}

# Misses listed in signoff/pending as rast_top-flat-NAME are printed as open.
# The bad case names an empty list, so that its misses fail.
set pending_file signoff/pending
if {[info exists ::env(FLOW_PENDING)]} {
  set pending_file $::env(FLOW_PENDING)
}
set pending_keys {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend pending_keys [lindex [string trim $line] 0]
    }
  }
  close $handle
}

set out [open $report w]
proc judge {name value limit text} {
  global failed level pending_keys out
  set key "$level-flat-[string map {{ } _} $name]"
  if {$value <= $limit} {
    set verdict "pass "
  } elseif {$key in $pending_keys} {
    set verdict "open "
  } else {
    set verdict "FAIL "
    incr failed
  }
  puts $out "$verdict $name"
  puts $out "      $text"
  puts "$verdict $name"
  puts "      $text"
}

# DESIGN
# Both routed netlists, the slice's extracted wires under each of its eight instances, and the
# top's constraints alone, since the slice's own port budgets do not apply inside the top.
read_timing $corner
read_verilog $slice_netlist
read_verilog $::env(FLOW_FINAL)/$level.v
link_design $level
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_FINAL)/$level.spef
set slices [get_cells -filter "ref_name == rast_slice" *]
if {[llength $slices] != 8} {
  puts "flat timing: [llength $slices] slice instances found, 8 expected"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# Port budgets count from the built tree, so the constraints are read again with it in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
puts $out "flat timing of $level, mode $mode, corner $corner, [llength [get_cells -hier *]] cells"

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
judge "setup at $corner in $mode" [expr {-$setup}] 0 [format "worst slack %.1f ps, total %.1f ps" $setup $setup_tns]
judge "hold at $corner in $mode" [expr {-$hold}] 0 [format "worst slack %.1f ps, total %.1f ps" $hold $hold_tns]

# INSERTION AND SKEW
# Arrivals of the clock edge at every flip-flop of the block, top and slices
proc arrivals {pins side} {
  return [lmap pin $pins {get_property $pin arrival_${side}_rise}]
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

set flop_cells [get_cells -hier * -filter "ref_name =~ SDF*"]
set flops [get_pins -of_objects $flop_cells -filter "name == CLK"]
set core_flops {}
foreach pin $flops {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] >= 0} {
    lappend core_flops $pin
  }
}
set slice_flops [dict create]
foreach slice $slices {
  set name [get_full_name $slice]
  dict set slice_flops $name {}
  foreach pin $core_flops {
    if {[string first "$name/" [get_full_name $pin]] == 0} {
      dict lappend slice_flops $name $pin
    }
  }
}

# Both are judged with the derates of the constraints, as in the layout check of each level.
set late [arrivals $core_flops max]
set insertion [tcl::mathfunc::max {*}$late]
set latest_flop [get_full_name [lindex $core_flops [lsearch -exact $late $insertion]]]
lassign [flop_skew $core_flops] skew launch launch_late capture capture_early parting credit
if {$parting eq ""} {
  set parting "no shared pin"
}
set slice_skews [dict map {name pins} $slice_flops {lindex [flop_skew $pins] 0}]

# Nominal arrivals are printed beside them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [arrivals $core_flops max]
set latest [tcl::mathfunc::max {*}$nominal]
set earliest [tcl::mathfunc::min {*}$nominal]
judge "skew across the hierarchy" $skew $skew_limit \
  [format "%.1f ps, worst over every pair of the %d flip-flops on clk, one late against the other early with OCV, less the common path's pessimism, limit %g ps\n      %s late at %.1f ps against %s early at %.1f ps, %.1f ps credited at %s; nominal spread %.1f ps" \
    $skew [llength $core_flops] $skew_limit $launch $launch_late $capture $capture_early $credit $parting [expr {$latest - $earliest}]]
judge "insertion delay" $insertion $insertion_limit \
  [format "latest arrival %.1f ps with OCV at %s, limit %g ps; nominal %.1f to %.1f ps at the flip-flops" \
    $insertion $latest_flop $insertion_limit $earliest $latest]

# PER PARTITION
foreach slice $slices {
  set name [get_full_name $slice]
  set slice_arrivals [arrivals [dict get $slice_flops $name] max]
  set slice_low [tcl::mathfunc::min {*}$slice_arrivals]
  set slice_high [tcl::mathfunc::max {*}$slice_arrivals]
  puts $out [format "      %s: %d flip-flops, skew %.1f ps with OCV less the common path's pessimism, nominal %.1f to %.1f ps" \
    $name [llength $slice_arrivals] [dict get $slice_skews $name] $slice_low $slice_high]
}

# WORST PATHS
# The constraints are read again to put their derates back.
close $out
read_sdc $::env(FLOW_SDC)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "flat timing: $failed failed"
exit [expr {$failed > 0}]
