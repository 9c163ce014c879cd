# Limits just above the nominal skew and insertion and exactly at the hold buffer share of the
# run whose log FLOW_EDGE_FIGURES names. A check that judged nominal arrivals, or a share equal to
# its limit, would pass all three.
set handle [open $::env(FLOW_EDGE_FIGURES)]
set figures [read $handle]
close $handle
if {![regexp {nominal spread ([0-9.]+) ps} $figures -> spread]
    || ![regexp {nominal ([0-9.]+) to ([0-9.]+) ps at the flip-flops} $figures -> shortest longest]
    || ![regexp {of cells, ([0-9.]+) %} $figures -> share]} {
  puts "edge limits: no nominal skew, insertion or hold buffer share in $::env(FLOW_EDGE_FIGURES)"
  exit 1
}
set skew_limit [expr {$spread + 0.1}]
set insertion_limit [expr {$longest + 0.1}]
set hold_share_limit $share
