source [file join [file dirname [info script]] .. flow common.tcl]
set start $::env(ECO_START)
file mkdir $results/reports

# A0 DATABASE UNDER THE B0 CONSTRAINTS
# The clocks are propagated and the port budgets read again on the built tree, as in the A0
# stages behind the clock tree, and then the routed wires are extracted.
read_corners {SS FF}
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# Sign-off holds the scan enable's own tree to the slew limit in both modes, which case analysis
# hides from the timer, so the enable is left free here, as in the A0 repairs behind the tree.
unset_case_analysis [get_ports $scan_enable_port]
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set block [ord::get_db_block]

# CLASSES
proc pin_class {name} {
  global block
  set split [string last / $name]
  if {$split < 0} {
    return port
  }
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return unknown
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(SDF|DFF|ICG)} $master]} {
    return register
  }
  if {[string match hold* [$inst getName]]} {
    return hold_buffer
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return buffer
  }
  return logic
}

# Failing rows of a report, as pin and slack
proc violators {args} {
  global results
  set file $results/reports/b0_scratch.rpt
  {*}$args > $file
  set handle [open $file]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend rows $pin $slack
    }
  }
  close $handle
  file delete $file
  return $rows
}

proc count_classes {rows} {
  set counts {}
  foreach {pin slack} $rows {
    dict incr counts [pin_class $pin]
  }
  set text {}
  foreach class [lsort [dict keys $counts]] {
    lappend text "$class [dict get $counts $class]"
  }
  return [join $text ", "]
}

proc worst {rows} {
  set least 0.0
  foreach {pin slack} $rows {
    set least [expr {min($least, $slack)}]
  }
  return $least
}

# What the B0 limits find on a database, by class of the failing pin
proc report_b0 {name} {
  global results
  set handle [open $results/reports/b0_$name.rpt w]
  puts $handle "$name, extracted parasitics"
  puts $handle [format "setup worst slack %.1f ps" [sta::worst_slack -max]]
  puts $handle [format "hold worst slack %.1f ps" [sta::worst_slack -min]]
  foreach corner {SS FF} {
    set rows [violators report_checks -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1 -format end]
    puts $handle [format "hold at %s: %d endpoints, worst %.1f ps (%s)" $corner [expr {[llength $rows] / 2}] \
      [worst $rows] [count_classes $rows]]
  }
  foreach corner {SS FF} {
    set rows [violators report_check_types -max_slew -violators -corner $corner]
    puts $handle [format "slew at %s: %d pins, worst %.1f ps over (%s)" $corner [expr {[llength $rows] / 2}] \
      [expr {-[worst $rows]}] [count_classes $rows]]
    set rows [violators report_check_types -max_capacitance -violators -corner $corner]
    puts $handle [format "capacitance at %s: %d pins" $corner [expr {[llength $rows] / 2}]]
  }
  close $handle
  set handle [open $results/reports/b0_$name.rpt]
  puts [read $handle]
  close $handle
}

report_b0 before

# No setup, slew or hold miss left at either corner
proc clean {} {
  if {[sta::worst_slack -max] < 0} {
    return 0
  }
  foreach corner {SS FF} {
    if {[llength [violators report_check_types -max_slew -violators -corner $corner]] > 0
        || [llength [violators report_checks -path_delay min -corner $corner -slack_max 0 -group_path_count 1 -format end]] > 0} {
      return 0
    }
  }
  return 1
}

# START PLACEMENT
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# FROZEN CLOCK TREE
# Tree buffers, macro branch buffers, clock gates and the registers keep their cells, and the
# clock nets their wires, so no clock net changes its loads or its route.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set tree [regexp {^(clkbuf|clock_)} [$inst getName]]
  if {!$tree && ![regexp {^(ICG|SDF|DFF)} $master]} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ($tree || [[$iterm getMTerm] getName] in {CLK GCLK})} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# ROUNDS
# Each round repairs on extracted wires, legalizes what it changed, and routes again only the
# nets of changed cells. Logic stays as synthesized: no pin swaps, clones, rebuilt cones or
# removed buffers. Every cell is locked while the repairs run and while the placer legalizes,
# but for the cells that the round added or resized, so unchanged cells stay where they are.
set_opt_config -keep_logic 1
set eco_slew_margin 10
set eco_rounds 3
# On the A0 slice the flow's hold slack read 0.4 to 0.9 ps above sign-off's, so hold is padded to
# more than the A0 margin.
set eco_hold_margin [expr {$hold_margin + 2}]
set changed {}
set moved {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set masters {}
  set statuses {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again

  # Cells of this round may move in legalization
  set round_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set round_cells $name 1
      $inst setPlacementStatus PLACED
      if {[dict exists $start_cells $name]} {
        dict set changed $name 1
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement

  # Moved start cells, against the A0 database
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set moved $name 1
      }
    }
  }

  # Nets of the round's cells lose their wires and are routed again; all other wires stay.
  set touched {}
  dict for {name -} $round_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco round %d: %d cells added or resized, %d nets routed again" $round [dict size $round_cells] [dict size $touched]]
  global_route -end_incremental
  detailed_route -output_drc $results/reports/eco_drc.rpt -droute_end_iter $route_iterations

  extract_parasitics -for_timing -ext_model_file $extraction_rules
  report_b0 round$round
  if {[dict size $round_cells] == 0 || [clean]} {
    break
  }
}

set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts [format "eco: %d cells added, %d resized, %d moved" $added [dict size $changed] [dict size $moved]]

# AFTER
report_b0 after

save_stage 11_eco
