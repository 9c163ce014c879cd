source [file join [file dirname [info script]] common.tcl]
open_stage 2_power
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL" || $enable_net eq ""} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# FLOP SWAP
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq {}} {
    continue
  }
  set name [$inst getName]
  set master [$db findMaster [lindex $twin 0]]
  set scan [odb::dbInst_create $block $master ${name}_scan_new]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin eq "Q"} {
      set inverter_master [$db findMaster [regsub {^[^_]+} [$master getName] INVx1]]
      set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_q]
      set inner [odb::dbNet_create $block ${name}_scan_qn]
      [$scan findITerm QN] connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it puts in low. In shift mode every gate has
# to pass the clock, so those enables take the scan enable, and ties left without loads go.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq ""} {
    $test_enable connect $enable_net
    incr opened
    continue
  }
  if {[$net getName] eq [$enable_net getName]} {
    continue
  }
  set tie {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq {}} {
    error "clock gate [$inst getName] has its test enable on [$net getName], which is neither tied low nor the scan enable"
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  if {$tie ni $ties} {
    lappend ties $tie
  }
  incr opened
}
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

global_connect
puts "scan: $swapped flops swapped to scan twins, $inverted with an inverter behind QN"
puts "scan: $opened clock gates take the scan enable on their test enable"

save_stage 3_scan
