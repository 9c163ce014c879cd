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
global_connect
puts "scan: $swapped flops swapped to scan twins, $inverted with an inverter behind QN"

save_stage 3_scan
