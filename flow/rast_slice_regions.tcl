# The slice has no fences. Its hooks hold the cells that each input pin meets beside that pin
# through global placement, because timing-driven placement pulled a frame-state register 77 um in
# towards the blend it feeds. Output registers stay free, since held at the south edge the
# writeback registers spread their row buffer's select logic and failed setup. Buffers that
# placement and repair put on a pin's net are drawn back towards the pin before legalization.
proc create_regions {} {}

proc settle_regions {} {
  pull_port_cells
}

# Cells on a pin's net that stand farther from the pin than the pull limit move along the line
# to the pin until they are that far.
proc pull_port_cells {} {
  global clock_port port_cell_limit port_pull_limit
  set block [ord::get_db_block]
  set limit [expr {round($port_pull_limit * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port || $net eq "NULL"
        || [llength [$net getITerms]] > $port_cell_limit} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance <= $limit} {
        continue
      }
      set scale [expr {double($limit) / $distance}]
      $inst setLocation [expr {round($x + $dx * $scale - [$box dx] / 2)}] [expr {round($y + $dy * $scale - [$box dy] / 2)}]
      incr moved
    }
  }
  puts "ports: $moved cells drawn to within [format %.0f $port_pull_limit] um of their pins"
}

proc edge_rows {side depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {($side eq "N" && [$core yMax] - [$box yMax] < $limit) || ($side eq "S" && [$box yMin] - [$core yMin] < $limit)} {
      lappend rows [list [expr {$side eq "N" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}] $row]
    }
  }
  return [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
}

# Nearest free x to target for a cell of width in a row, or {} if none.
proc free_spot {spans width target low high} {
  set candidates [list $target]
  foreach span $spans {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  set best {}
  foreach x $candidates {
    if {$x < $low || $x + $width > $high} {
      continue
    }
    set clear 1
    foreach span $spans {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq {} || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

proc place_port_registers {} {
  global clock_port port_cell_limit port_band_depth macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set ::held_port_cells {}

  # cells that each north or south pin meets
  set wanted {N {} S {}}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port
        || $net eq "NULL"} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 0 || [llength $cells] > $port_cell_limit
        || [llength [lsearch -all -inline [lmap inst $cells {[$inst getMaster] isBlock}] 1]] > 0} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set side [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "N" : "S"}]
    foreach inst $cells {
      dict lappend wanted $side [list $x $inst]
    }
  }

  # packed from the edge inward, each as near its pin's x as the row allows
  foreach side {N S} {
    set rows [edge_rows $side $port_band_depth]
    set taken [dict create]
    foreach row $rows {
      set box [$row getBBox]
      set spans {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
          continue
        }
        set other [$inst getBBox]
        if {[$other yMin] - $halo < [$box yMax] && [$box yMin] < [$other yMax] + $halo} {
          lappend spans [list [expr {[$other xMin] - $halo}] [expr {[$other xMax] + $halo}]]
        }
      }
      dict set taken [$row getName] $spans
    }
    set seen {}
    foreach entry [lsort -integer -index 0 [dict get $wanted $side]] {
      lassign $entry x inst
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set width [[$inst getMaster] getWidth]
      set best {}
      foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set target [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
        set spot [free_spot [dict get $taken [$row getName]] $width $target [$box xMin] [$box xMax]]
        if {$spot ne {} && abs($spot - $target) < 2 * $width} {
          set best [list $row $spot]
          break
        }
      }
      if {$best eq {}} {
        continue
      }
      lassign $best row spot
      $inst setOrient [$row getOrient]
      $inst setLocation $spot [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken [$row getName] [list $spot [expr {$spot + $width}]]
      lappend ::held_port_cells $inst
    }
  }
  puts "ports: [llength $::held_port_cells] cells held beside their pins"
}

proc release_port_registers {} {
  foreach inst $::held_port_cells {
    $inst setPlacementStatus PLACED
  }
  pull_port_cells
}
