source [file join [file dirname [info script]] common.tcl]
open_stage 4_place
set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne ""} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SI] eq ""} {
    continue
  }
  set root [clock_root $clock_pin]
  if {![dict exists $scan_clock_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops $root $inst
}

# CHAIN ORDER BY LOCATION
# Each chain takes one stripe of flops, runs away from its pins on one half of the stripe and back on the other.
set chains [dict create]
set die [$block getDieArea]
foreach {clock chain_list} $scan_clock_chains {
  if {![dict exists $flops $clock]} {
    continue
  }
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [centre $inst] x y
    switch $scan_pin_edge {
      N { set edge_distance [expr {[$die yMax] - $y}] }
      S { set edge_distance [expr {$y - [$die yMin]}] }
      E { set edge_distance [expr {[$die xMax] - $x}] }
      W { set edge_distance [expr {$x - [$die xMin]}] }
    }
    set along [expr {$scan_pin_edge in {N S} ? $x : $y}]
    set falling [string match SDFL* [[$inst getMaster] getName]]
    lappend members [list $inst $along $edge_distance $falling]
  }
  set members [lsort -real -index 1 $members]
  set count [llength $chain_list]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $members $first $last]
    set half [expr {[llength $stripe] / 2}]
    set outbound [lsort -real -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set inbound [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
    set order [concat $outbound $inbound]
    # Falling-edge flops shift first, so a rising-edge flop never feeds one within the same cycle.
    set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]
    set order [lmap member $order {lindex $member 0}]
    for {set turn 0} {$turn < [llength $order] && [string match $sync_first_stage [[lindex $order end] getName]]} {incr turn} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    dict set chains [lindex $chain_list $index] [list $clock $order]
  }
}

# BLOCKS IN CHAIN ORDER
set blocks {}
if {[llength $scan_block_order] > 0} {
  set numbered [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      dict set numbered [lindex [regexp -all -inline {\d+} [$inst getName]] end] $inst
    }
  }
  set blocks [lmap index $scan_block_order {dict get $numbered $index}]
}

# STITCHING
proc stitch_flops {order previous} {
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  return $previous
}

# Whether a net is the source net or hangs on it through buffers, as placement may have put them.
proc buffered_from {net source} {
  while {$net ne "NULL" && $net ne ""} {
    if {$net eq $source} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each block keeps the scan input that the netlist gives it where that is the chain's port or the
# block before it.
proc stitch_blocks {blocks chain previous} {
  set block [ord::get_db_block]
  foreach inst $blocks {
    set pin_in [$inst findITerm scan_in\[$chain\]]
    if {![buffered_from [$pin_in getNet] $previous]} {
      $pin_in disconnect
      $pin_in connect $previous
    }
    set pin_out [$inst findITerm scan_out\[$chain\]]
    set old [$pin_out getNet]
    # A chain joined in the netlist keeps its net, so the next block's input keeps its driver.
    if {$old ne "NULL" && $old ne "" && [llength [$old getITerms]] > 1} {
      set previous $old
      continue
    }
    $pin_out disconnect
    if {$old ne "NULL" && $old ne "" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    set previous [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
    $pin_out connect $previous
  }
  return $previous
}

set report [open $results/scan_chains.txt w]
puts $report "chain clock flops inversions first last"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock order
  set previous [port_net scan_in\[$chain\]]
  set chain_blocks [expr {$chain in $scan_block_chains ? $blocks : {}}]
  if {[info exists scan_blocks_first] && $scan_blocks_first} {
    set previous [stitch_flops $order [stitch_blocks $chain_blocks $chain $previous]]
  } else {
    set previous [stitch_blocks $chain_blocks $chain [stitch_flops $order $previous]]
  }

  # scan_out leaves its tie cell for the end of the chain
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  if {$old ne "NULL" && $old ne ""} {
    $port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  set inversions [llength $order]
  puts $report "$chain $clock [llength $order] $inversions [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts "scan: [dict size $chains] chains stitched, see scan_chains.txt"

save_stage 5_stitch
