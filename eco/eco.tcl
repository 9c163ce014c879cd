source [file join [file dirname [info script]] .. flow common.tcl]
set start $::env(ECO_START)
file mkdir $results/reports

# A0 DATABASE UNDER THE B0 CONSTRAINTS
# The clocks are propagated, the routed wires extracted, and the constraints read again, so that
# the port budgets count from the register that sign-off takes as the mean on extracted wires.
read_corners {SS FF}
read_db $start
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules

# Sign-off holds the scan enable's own tree to the slew limit in both modes, which case analysis
# hides from the timer, so the enable is left free here, as in the A0 repairs behind the tree.
proc read_constraints {} {
  global scan_enable_port
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports $scan_enable_port]
}
read_constraints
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
set frozen {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set tree [regexp {^(clkbuf|clock_)} [$inst getName]]
  if {!$tree && ![regexp {^(ICG|SDF|DFF)} $master]} {
    continue
  }
  dict set frozen [$inst getName] 1
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ($tree || [[$iterm getMTerm] getName] in {CLK GCLK})} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# CELL CHOICES
# Kit cells are named FUNCTIONxDRIVE_ASAP7_75t_VT. The three threshold flavours of a cell share its
# layout, so a threshold swap keeps every pin and wire where it is.
proc cell_parts {master} {
  if {[regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
    return [list $function $drive $vt]
  }
  return {}
}

proc usable {master} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

set drive_sizes {}
foreach lib_cell [get_lib_cells *] {
  set name [get_name $lib_cell]
  set parts [cell_parts $name]
  if {$parts eq {} || ![usable $name]} {
    continue
  }
  lassign $parts function drive vt
  set master [odb::dbDatabase_findMaster [ord::get_db] $name]
  if {$master ne "NULL"} {
    dict set drive_sizes "$function $vt" $name [$master getWidth]
  }
}

# Same function and flavour, wider than the cell now, narrowest first. A cell whose function and
# flavour have no usable size, such as a hold delay cell that only the hold repair may place, has
# none larger.
proc larger_cells {master} {
  global drive_sizes
  lassign [cell_parts $master] function drive vt
  if {![dict exists $drive_sizes "$function $vt"]} {
    return {}
  }
  set width [[odb::dbDatabase_findMaster [ord::get_db] $master] getWidth]
  set larger {}
  dict for {name other_width} [dict get $drive_sizes "$function $vt"] {
    if {$other_width > $width} {
      lappend larger [list $other_width $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $larger] {lindex $entry 1}]
}

# Worst slew on the pins of a net, at any corner
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# Drivers of the nets with a slew miss, by instance, that the ECO may change
proc slew_drivers {} {
  global block frozen
  set drivers {}
  foreach {pin slack} [violators report_check_types -max_slew -violators] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && ![dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} {
        dict set drivers [$inst getName] [list $cell $net]
      }
    }
  }
  return $drivers
}

# ROUND STEPS
# Slew misses are taken first by threshold swaps of their drivers, which move no wire, then by
# larger drivers, and only what is left gets buffers. The repairs see a limit tightened by the
# slew margin, and the constraints are read again after them.
proc swap_thresholds {} {
  global block
  set swapped 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set count 0
    dict for {name objects} [slew_drivers] {
      set master [[[$block findInst $name] getMaster] getName]
      lassign [cell_parts $master] function drive vt
      if {$vt in {R L} && [usable ${function}x${drive}_ASAP7_75t_SL]} {
        replace_cell [lindex $objects 0] ${function}x${drive}_ASAP7_75t_SL
        incr count
      }
    }
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# A larger driver stays only where it clears its net and its own input nets keep their limit. On
# a net whose slew comes from the wire's own resistance no size clears it, and a buffer follows.
# It must also fit the free gap in its row around the cell, so that legalization moves it within
# that gap; a driver carried away from its net would lengthen the wires that it was to speed up.
proc row_cells {} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y > [$box yMin] && $y < [$box yMax]} {
          dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
      }
    }
  }
  return $rows
}

proc free_gap {rows inst} {
  global block
  set box [$inst getBBox]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set left [$row_box xMin]
  set right [$row_box xMax]
  foreach other [dict get $rows [$box yMin]] {
    lassign $other x_min x_max name
    if {$name eq [$inst getName]} {
      continue
    }
    if {$x_max <= [$box xMin]} {
      set left [expr {max($left, $x_max)}]
    } elseif {$x_min >= [$box xMin]} {
      set right [expr {min($right, $x_min)}]
    }
  }
  return [expr {$right - $left}]
}

proc size_drivers {limit} {
  global block
  set sized {}
  set rows [row_cells]
  dict for {name objects} [slew_drivers] {
    lassign $objects cell net
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[cell_parts $master] eq {}} {
      continue
    }
    set inputs [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    set gap [free_gap $rows $inst]
    set best $master
    foreach candidate [larger_cells $master] {
      if {[[odb::dbDatabase_findMaster [ord::get_db] $candidate] getWidth] > $gap} {
        break
      }
      replace_cell $cell $candidate
      set slew [net_slew $net]
      set inputs_fit 1
      foreach input $inputs {
        if {[net_slew $input] > $limit} {
          set inputs_fit 0
        }
      }
      if {$inputs_fit && $slew <= $limit} {
        set best $candidate
        break
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      dict set sized $name $best
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    }
  }
  return $sized
}

# A net that no size or buffering of the repair clears, a long wire between two buffers mostly,
# gets a buffer halfway to its far loads, those beyond half its reach from the driver.
proc pin_point {pin} {
  global block
  set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_nets {buffer_cell} {
  global block
  set count 0
  dict for {name objects} [slew_drivers] {
    lassign $objects cell net
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    set loads {}
    set reach 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [pin_point $pin] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $pin $distance $x $y]
      set reach [expr {max($reach, $distance)}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load pin distance x y
      if {$distance > $reach / 2.0} {
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$far eq {}} {
      continue
    }
    set x [micron [expr {($driver_x + $sum_x / [llength $far]) / 2}]]
    set y [micron [expr {($driver_y + $sum_y / [llength $far]) / 2}]]
    # A frozen register among the far loads keeps its cell and place, and only its data input
    # moves behind the buffer, so its hold on changes is lifted for the insertion alone.
    set lifted {}
    foreach pin $far {
      set cell [get_cells -of_objects $pin]
      if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        unset_dont_touch $cell
        lappend lifted $cell
      }
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $far -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split
    foreach cell $lifted {
      set_dont_touch $cell
    }
    incr count
  }
  return $count
}

# A round whose changes the global router can't fit around the routed wires is taken back. The
# database can't be read again in the same session, so the script names the round in
# reports/b0_taken_back.txt and ends with status 3, and the make rule runs the ECO again from the
# A0 database with ECO_ROUNDS set to the rounds before it.
proc end_incremental_route {} {
  global round results
  if {[catch {global_route -end_incremental} error]} {
    set handle [open $results/reports/b0_taken_back.txt w]
    puts $handle "$round $error"
    close $handle
    puts "eco: round $round taken back: the global router can't fit its changed nets ($error)"
    exit 3
  }
}

# Nets whose cells changed pins or place lose their wires and are routed again, with every other
# wire kept; markers left by the router cost their nets' wires and another pass.
proc route_changed {nets name} {
  global block results route_iterations eco_route_passes
  global_route -start_incremental
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  end_incremental_route
  for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
    set report $results/reports/eco_drc_${name}_$pass.rpt
    detailed_route -output_drc $report -droute_end_iter $route_iterations
    set marked {}
    set markers 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
      foreach source [regexp -all -inline {net:\S+} $line] {
        set net_name [string range $source 4 end]
        if {$net_name ni {VDD VSS}} {
          dict set marked $net_name 1
        }
      }
    }
    close $handle
    puts [format "eco route %s pass %d: %d markers on %d nets" $name $pass $markers [dict size $marked]]
    if {$markers == 0} {
      return 0
    }
    global_route -start_incremental
    dict for {net_name -} $marked {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    end_incremental_route
  }
  return $markers
}

# BAND OVER THE DEPTH BANKS
# The channels between the banks on the south edge open into the core along the banks' top edge,
# where the router led new wires round by up to 15 times their length. While a round places its
# cells, a placement blockage keeps them out of that band; it is taken away before the layout is
# checked and saved.
proc bank_band {height} {
  global block
  set die [$block getDieArea]
  set x_min [$die xMax]
  set x_max [$die xMin]
  set top [$die yMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$die yMin]} {
      set x_min [expr {min($x_min, [$box xMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  if {$x_min >= $x_max} {
    return {}
  }
  return [list $x_min $top $x_max [expr {$top + int($height * [$block getDbUnitsPerMicron])}]]
}

# ROUNDS
# Logic stays as synthesized: no pin swaps, clones, rebuilt cones or removed buffers. Every cell is
# locked while buffers go in and while the placer legalizes, but for the cells that the round added
# or sized, so unchanged cells stay where they are.
set_opt_config -keep_logic 1
set eco_rounds 7
if {[info exists ::env(ECO_ROUNDS)]} {
  set eco_rounds $::env(ECO_ROUNDS)
  puts "eco: $eco_rounds rounds, the next one taken back"
}
set eco_route_passes 3
set eco_slew_limit 84.0
set eco_b0_setup_margin 6
set eco_split_buffer BUFx4f_ASAP7_75t_SL
set eco_band_height 7.4
set band [bank_band $eco_band_height]
# Hold is padded beyond the B0 margin, since hold inside the slice reads a few ps worse in the
# top's flat timing than in the slice alone.
set eco_hold_margin 5
set changed {}
set moved {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set masters {}
  set statuses {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }

  set_max_transition $eco_slew_limit [current_design]
  set_max_transition -data_path $eco_slew_limit [get_clocks clk]
  set swapped [swap_thresholds]

  # Setup by threshold swaps alone, on cells outside the clock tree. It runs before any cell
  # grows, since the repair legalizes overlaps by moving neighbours.
  foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  repair_timing -setup -setup_margin $eco_b0_setup_margin -sequence vt_swap -skip_placing_again

  # A larger cell overlaps its neighbours until legalization, which moves the larger cell alone.
  foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
  }
  set sized [size_drivers $eco_slew_limit]
  puts [format "eco round %d: %d drivers to SLVT, %d drivers larger" $round $swapped [dict size $sized]]
  if {[dict size $sized] > 0} {
    dict for {name -} $sized {
      [$block findInst $name] setPlacementStatus PLACED
    }
    detailed_placement
    dict for {name -} $sized {
      [$block findInst $name] setPlacementStatus LOCKED
    }
  }

  # New cells are placed and legalized outside the band over the depth banks.
  if {$band ne {}} {
    set band_blockage [odb::dbBlockage_create $block {*}$band]
  }
  global_route -start_incremental
  repair_design
  set split [split_nets $eco_split_buffer]
  read_constraints
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  end_incremental_route

  # Cells of this round that changed their footprint are routed again
  set round_cells {}
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
      continue
    }
    if {[dict exists $start_cells $name]} {
      dict set changed $name 1
    }
    if {[dict exists $masters $name]} {
      set before [cell_parts [dict get $masters $name]]
      set after [cell_parts $master]
      if {[lrange $before 0 1] eq [lrange $after 0 1]} {
        incr swaps
        continue
      }
    }
    dict set round_cells $name 1
    if {![dict exists $masters $name]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  if {$band ne {}} {
    odb::dbBlockage_destroy $band_blockage
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # Moved start cells, against the A0 database; a cell of its start size must not move
  set strays 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] location orient master
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set moved $name 1
        if {[lrange [cell_parts $master] 0 1] eq [lrange [cell_parts [[$inst getMaster] getName]] 0 1]} {
          incr strays
        }
      }
    }
  }
  if {$strays > 0} {
    error "eco round $round: $strays cells of their start size moved"
  }

  set touched {}
  dict for {name -} $round_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
    }
  }
  puts [format "eco round %d: %d threshold swaps, %d cells added or sized, %d long nets split, %d nets routed again" \
    $round $swaps [dict size $round_cells] $split [dict size $touched]]
  set markers [route_changed [dict keys $touched] round$round]
  write_db $results/11_eco_round$round.odb

  extract_parasitics -for_timing -ext_model_file $extraction_rules
  read_constraints
  report_b0 round$round
  if {$markers == 0 && ([dict size $round_cells] + $swaps == 0 || [clean])} {
    break
  }
}

set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts [format "eco: %d cells added, %d resized, %d moved" $added [dict size $changed] [dict size $moved]]

# AFTER
report_b0 after

save_stage 11_eco
