source [file join [file dirname [info script]] .. flow common.tcl]
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set report $::env(FLOW_FLAT_REPORT)
set slice_netlist $::env(FLOW_SLICE_NETLIST)
set slice_spef $::env(FLOW_SLICE_SPEF)
set failed 0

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
set flop_cells [get_cells -hier * -filter "ref_name =~ SDF*"]
set flops [get_pins -of_objects $flop_cells -filter "name == CLK"]
set core_flops {}
foreach pin $flops {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] >= 0} {
    lappend core_flops $pin
  }
}
set late [arrivals $core_flops max]
set early [arrivals $core_flops min]
set ocv_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
set ocv_latest [tcl::mathfunc::max {*}$late]

# Skew and insertion are judged on nominal arrivals, as the layout check of each level judges
# them, since the derates act on the shared trunk on both sides; the spread with OCV is printed.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [arrivals $core_flops max]
set latest [tcl::mathfunc::max {*}$nominal]
set earliest [tcl::mathfunc::min {*}$nominal]
judge "skew across the hierarchy" [expr {$latest - $earliest}] 120 \
  [format "%d flip-flops on clk, arrivals %.1f to %.1f ps, spread %.1f ps; %.1f ps from the earliest early to the latest late arrival with OCV" \
    [llength $core_flops] $earliest $latest [expr {$latest - $earliest}] $ocv_spread]
judge "insertion delay" $latest 650 \
  [format "latest arrival %.1f ps, %.1f ps with OCV" $latest $ocv_latest]

# PER PARTITION
foreach slice $slices {
  set name [get_full_name $slice]
  set pins {}
  foreach pin $core_flops {
    if {[string first "$name/" [get_full_name $pin]] == 0} {
      lappend pins $pin
    }
  }
  set slice_arrivals [arrivals $pins max]
  set slice_low [tcl::mathfunc::min {*}$slice_arrivals]
  set slice_high [tcl::mathfunc::max {*}$slice_arrivals]
  puts $out [format "      %s: %d flip-flops, %.1f to %.1f ps, spread %.1f ps" $name [llength $pins] \
    $slice_low $slice_high [expr {$slice_high - $slice_low}]]
}

# WORST PATHS
# The constraints are read again to put their derates back.
close $out
read_sdc $::env(FLOW_SDC)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "flat timing: $failed failed"
exit [expr {$failed > 0}]
