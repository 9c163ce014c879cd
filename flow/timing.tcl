source [file join [file dirname [info script]] common.tcl]
set stage $::env(FLOW_STAGE)
open_stage $stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/${stage}_timing_ss.rpt

# SUMMARY
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 macros 0 taps 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      dict incr counts flops
    }
    if {[string match BUF* [$master getName]]} {
      dict incr counts buffers
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set handle [open $report w]
puts $handle "die [micron [$die dx]] x [micron [$die dy]] um, core [micron [$core dx]] x [micron [$core dy]] um"
puts $handle "instances $counts"
close $handle
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
