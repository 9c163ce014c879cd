set options [dict create blackbox {} lib {} define {} clock_gating 0 clock_gate_except {}]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict lappend options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc threads} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
    set $key [lindex [dict get $options $key] 0]
}
set boxes [dict get $options blackbox]
set extra_libs [dict get $options lib]
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Flip-flops and clock gates come from LVT alone. Logic may take any of the three flavours.
set cell_libs [list $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    lappend cell_libs \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list $nldm/fakeram7_64x256.lib $nldm/fakeregfile_128x64.lib]

# Every flop must have a scan twin for the swap after the floorplan: DFFHQN has SDFH.
# The kit's thin cells stay barred as in the platform, since they are hard to reach by pins.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}
# A level that asks for clock gating may use the kit's gates for its load enables.
set clock_gating [lindex [dict get $options clock_gating] end]
if {$clock_gating} {
    set barred [lsearch -all -inline -not -exact $barred ICG*]
}
read_liberty -dont_use $barred {*}$cell_libs {*}$macro_libs {*}$extra_libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# SETTINGS
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leakier twins are priced higher to keep SLVT to the late paths.
set_layout_estimate -figures {leak_price 0.08}

# DESIGN
set read_words [list -top $top]
foreach box $boxes { lappend read_words -blackbox $box }
foreach define [dict get $options define] { lappend read_words -define $define }
read_rtl {*}$read_words {*}$sources
link_design $top

# The kit clock gates are placed in the wrappers. They stay, also where their enable is constant.
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, and the flow balances the
# tree to them. A zero latency stops the estimate of the tree, so that outputs do not lose its depth.
set_clock_latency 0 [all_clocks]

# CLOCK GATING
# Load enables become clock gates, at most 16 registers behind each, so that a gate and its
# registers stay close enough to need no tree of their own. Registers named in clock_gate_except
# keep their multiplexers.
if {$clock_gating} {
    set except [dict get $options clock_gate_except]
    set_clock_gating -max_bits 16 {*}[expr {[llength $except] ? [list -except $except] : {}}]
}

# SYNTHESIS
synthesize -stages $out/stages -removed $out/removed.txt

# REPORTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt

# Cell classes for the size check, which leaves buffers and ties out of the logic count
set counts [dict create all 0 logic 0 buffer 0 tie 0 register 0 macro 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    # A black box without its timing view has no area yet.
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    dict incr counts all
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macro
        continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffer
    } elseif {[regexp {^TIE} $master]} {
        dict incr counts tie
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF)} $master]} { dict incr counts register }
    switch -regexp -- $master {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
    }
}
set summary [open $out/summary.txt w]
dict for {key value} $counts { puts $summary [format "%-10s %d" $key $value] }
puts $summary [format "%-10s %.1f" area_um2 $area]
close $summary
