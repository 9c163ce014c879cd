# LIBRARIES
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set flow_dir [file dirname [info script]]
set level $::env(FLOW_LEVEL)
source $flow_dir/$level.tcl

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeregfile_128x64}

# Flops and clock gates come from LVT alone, logic from all three flavours.
proc corner_libraries {corner} {
  global platform macro_masters
  set libs [list $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz} {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
    }
  }
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  if {[info exists ::env(FLOW_BLOCK_LIB_$corner)]} {
    lappend libs $::env(FLOW_BLOCK_LIB_$corner)
  }
  return $libs
}

proc read_physical {} {
  global tech_lef cell_lefs macro_masters platform
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    read_lef $::env(FLOW_BLOCK_LEF)
  }
}

# The kit's thin cells are hard to reach by pins, and flops without a scan twin must not come back.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG*}

proc read_timing {corner} {
  global dont_use_cells
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  set_dont_use $dont_use_cells
}

# STAGE DATABASES
proc open_stage {name {corner SS}} {
  global results platform
  read_timing $corner
  read_db $results/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

# SCAN TWINS
# The kit's scan flops have only QN, so a twin of a flop with Q needs an inverter behind it.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_\w+$} $master_name -> edge drive]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_L 0]
  }
  if {[regexp {^DFF([HL])Qx(\d)_ASAP7_75t_\w+$} $master_name -> edge drive]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_L 1]
  }
  return {}
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# STAGES BEHIND THE CLOCK TREE
# Hold is repaired at the slow and the fast corner together. Port budgets count from the built
# tree, so the constraints are read again once the clocks are propagated and the wires estimated.
proc read_corners {corners} {
  global dont_use_cells
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $dont_use_cells
}

proc open_tree_stage {name corners} {
  global results platform clock_wire_layer clock_min_layer min_routing_layer max_routing_layer hold_delay_cells
  read_corners $corners
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  read_db $results/$name.odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}
