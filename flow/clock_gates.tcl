# CLOCK GATE OF A CLOCK NET
# The gate that a clock net hangs from, found by walking up through the tree's buffers and
# inverters; an ungated net gives the name of the pin or port at its root.
proc clock_gate_of {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return "root:[$net getName]"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "gate:[$driver getName]"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    # A cell with more than one input in the tree is treated as a gate of its own.
    if {[llength $inputs] != 1} {
      return "cell:[$driver getName]"
    }
    set net [lindex $inputs 0]
  }
}

# REGISTER CLOCK MOVE
# A register may move only to a leaf under its own clock gate, or it would load under another
# enable. A move that would change the gate stops the stage.
proc move_register_clock {inst net} {
  set iterm [$inst findITerm CLK]
  set from [clock_gate_of [$iterm getNet]]
  set to [clock_gate_of $net]
  if {$from ne $to} {
    error "clock: refused to move [$inst getName] from the leaf [[$iterm getNet] getName] under $from\
      to the leaf [$net getName] under $to"
  }
  $iterm disconnect
  $iterm connect $net
}
