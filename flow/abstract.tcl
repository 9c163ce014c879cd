source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

if {$corner eq "LEF"} {
  # ABSTRACT
  read_db $results/12_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The blockage of each layer in use reaches a spacing past the block's edge. A pin on M3 can only
  # be reached in its own layer from outside, since M2 and M4 are closed over it, so the M3
  # blockage is cut back to the edge, where the block's own M3 wires end.
  set die [[ord::get_db_block] getDieArea]
  set low [ord::dbu_to_microns [$die yMin]]
  set high [ord::dbu_to_microns [$die yMax]]
  set handle [open $views/$level.lef]
  set lines [split [read $handle] \n]
  close $handle
  set layer {}
  set in_obstruction 0
  set cut 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obstruction && $layer eq "M3" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> lead x1 y1 x2 y2 tail]} {
      set line "$lead$x1 [expr {max($y1, $low)}] $x2 [expr {min($y2, $high)}]$tail"
      incr cut
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    lappend out $line
  }
  if {$cut == 0} {
    error "abstract: no M3 blockage found to cut back"
  }
  set handle [open $views/$level.lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
} else {
  # TIMING VIEW
  # One corner a session, from the routed slice with its extracted parasitics.
  open_tree_stage 12_final $corner
  read_spef $::env(FLOW_FINAL)/$level.spef
  write_timing_model -library_name ${level}_[string tolower $corner] $views/${level}_[string tolower $corner].lib
}
