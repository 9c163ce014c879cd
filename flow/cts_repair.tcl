source [file join [file dirname [info script]] common.tcl]
open_tree_stage 8_cts {SS FF}
estimate_parasitics -placement

# The scan enable is left free here, so that the shift paths between neighbouring flops get their
# hold repair too; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports $scan_enable_port]

# TIMING REPAIR
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# LEGAL PLACEMENT
detailed_placement
check_placement

# REGISTERS MOVED OFF THEIR LEAVES
# Making room for hold buffers can carry a register far from its leaf buffer, past the clock
# transition limit. Such a register moves to the nearest leaf of its own clock under its own
# clock gate.
source [file join [file dirname [info script]] clock_gates.tcl]

proc register_clocks {inst} {
  return [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]
}

estimate_parasitics -placement
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set register {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set register [$iterm getInst]
    }
  }
  if {$driver ne {} && $register ne {}} {
    lappend leaves [list $net {*}[$driver getLocation] [register_clocks $register] [clock_gate_of $net]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || \
      [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise] <= $clock_slew_limit} {
    continue
  }
  lassign [$inst getLocation] x y
  set clocks [register_clocks $inst]
  set own_net [[$inst findITerm CLK] getNet]
  set gate [clock_gate_of $own_net]
  set pick {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_clocks leaf_gate
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_clocks eq $clocks && $leaf_gate eq $gate && ($pick eq {} || $distance < $nearest)} {
      set pick $net
      set nearest $distance
    }
  }
  if {$pick eq {} || $pick eq $own_net} {
    continue
  }
  move_register_clock $inst $pick
  incr moved
}
puts "clock: $moved registers moved to the nearest leaf under their own gate"

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

save_stage 9_cts_repair
