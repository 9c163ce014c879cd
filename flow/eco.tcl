source [file join [file dirname [info script]] common.tcl]
open_tree_stage 11_droute {SS FF}
file mkdir $results/reports

# CLOCK EDGES ON ROUTED NETS
# Detailed routing can detour a tree net well past the length that the tree builder saw, and the
# loads at its far end then see a slow edge. Such a net's far loads, those beyond the middle of its
# reach from the driver, move behind a new tree buffer at their centre, and both nets are routed
# again with every other cell and wire left as it is.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[info exists clock_edge_margin]} {
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_driver $net] eq {}} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
    if {$worst > $clock_slew_limit - $clock_edge_margin} {
      lappend slow [list $net $worst]
    }
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
  }
  set index 0
  foreach entry $slow {
    lassign $entry net worst
    foreach inst [$block getInsts] {
      $inst setPlacementStatus LOCKED
    }
    global_route -start_incremental
    lassign [iterm_point [clock_driver $net]] driver_x driver_y
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_point $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend loads [list $iterm $distance $x $y]
        set reach [expr {max($reach, $distance)}]
      }
    }
    set pins {}
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm distance x y
      if {$distance > $reach / 2.0} {
        lappend far $iterm
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
    }
    set name clock_edge_[incr index]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins -buffer_name $name -net_name ${name}_clk
    # The new buffer drives the far loads now, whatever name it was given.
    set buffer [[clock_driver [[lindex $far 0] getNet]] getInst]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    detailed_placement
    foreach changed [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    global_route -end_incremental
    puts [format "clock: %s reached %.1f ps at its loads; %d of %d loads moved behind %s" \
      [$net getName] $worst [llength $pins] [llength $loads] $name]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $statuses $inst]} {
      $inst setPlacementStatus [dict get $statuses $inst]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $slow] > 0} {
    detailed_route -output_drc $results/reports/clock_edge_drc.rpt -droute_end_iter $route_iterations
  }
}

# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold are repaired on extracted wires, and each round is routed and
# extracted again. Detailed routing can lengthen a net past what global route foresaw, so the
# last slew misses at macro pins and long nets are only seen here.
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $results/reports/eco_drc.rpt -droute_end_iter $route_iterations]

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

save_stage 11_eco
