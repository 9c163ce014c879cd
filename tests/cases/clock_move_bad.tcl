# A register behind a clock gate offered a leaf under another gate; the clock repair's move must
# refuse it.
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow clock_gates.tcl]
open_stage 9_cts_repair
set block [ord::get_db_block]

# GATED REGISTER
set register {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] \
      && [string match gate:* [clock_gate_of [[$inst findITerm CLK] getNet]]]} {
    set register $inst
    break
  }
}
if {$register eq {}} {
  puts "clock move bad case: no register behind a clock gate"
  exit 1
}
set gate [clock_gate_of [[$register findITerm CLK] getNet]]

# LEAF UNDER ANOTHER GATE OR NONE
set leaf {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_gate_of $net] eq $gate} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf $net
      break
    }
  }
  if {$leaf ne {}} {
    break
  }
}
if {$leaf eq {}} {
  puts "clock move bad case: no leaf under another gate"
  exit 1
}

if {[catch {move_register_clock $register $leaf} message]} {
  puts "clock move bad case: $message"
  puts "clock move bad case: refused, as it should"
  exit 0
}
puts "clock move bad case: [$register getName] moved from under $gate to [$leaf getName] under [clock_gate_of $leaf]"
exit 1
