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

proc judge {name value limit text} {
  global failed level pending_keys
  set key "$level-layout-[string map {{ } _} $name]"
  if {$value <= $limit} {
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

# ARRIVALS WITH OCV
# The spread from the earliest early to the latest late arrival derates the shared root of the
# tree on both sides, which no path between two flip-flops sees, so it is printed beside the skew
# and not judged.
set late [arrivals $flops max]
set early [arrivals $flops min]
set ocv_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
set ocv_insertion [tcl::mathfunc::max {*}$late]

# INSERTION AND MACRO OFFSET WITHOUT OCV
# The slice's share of the insertion budget is counted without the derates, which the budget
# carries on their own line.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [arrivals $flops max]
set longest [tcl::mathfunc::max {*}$nominal]
set shortest [tcl::mathfunc::min {*}$nominal]
set spread [expr {$longest - $shortest}]
judge "flip-flop skew at SS" $spread $skew_limit \
  [format "arrival spread %.1f ps at the flip-flop clock pins, limit %.0f ps; %.1f ps from the earliest early to the latest late arrival with OCV" \
    $spread $skew_limit $ocv_spread]
judge "insertion delay at SS" $longest $insertion_limit \
  [format "%.1f ps to %.1f ps at the flip-flops, %.1f ps with OCV, limit %.0f ps" $shortest $longest $ocv_insertion $insertion_limit]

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
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge "hold buffers" $hold_share $hold_share_limit \
  [format "%.1f um2 of %.1f um2 of cells, %.2f %%, limit %.0f %% (aim %.0f %%)" $hold_area $cell_area $hold_share $hold_share_limit $hold_share_aim]
set slvt_share [expr {100.0 * $slvt / $cells}]
judge "SLVT cells" $slvt_share $slvt_share_limit \
  [format "%d of %d cells, %.1f %%, limit %.0f %% (aim %.0f %%)" $slvt $cells $slvt_share $slvt_share_limit $slvt_share_aim]

# UTILIZATION
# The start counts the synthesized cells with their scan twins and the macros, as the floorplan
# was sized; the final figure counts every placed cell but fill.
set handle [open $results/floorplan/size.json]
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
