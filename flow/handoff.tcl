source [file join [file dirname [info script]] common.tcl]
set output $::env(FLOW_OUTPUT)

if {$::env(FLOW_HANDOFF) eq "netlist"} {
  # NETLIST WITHOUT PHYSICAL-ONLY CELLS
  # Taps, fillers and decaps are found as the masters without a signal pin.
  read_db $results/12_final.odb
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
      }]
      if {[llength $signals] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output
} else {
  # CONSTRAINTS OF ONE MODE
  # Read on the routed layout with its clock tree, so that every port budget is written against
  # the register clock pin that the budget's mean clock arrival stands for.
  open_tree_stage 12_final SS
  write_sdc $output
}
