# Limits just above the nominal skew and insertion of the run whose log FLOW_EDGE_FIGURES names,
# which a check on nominal arrivals would pass.
set handle [open $::env(FLOW_EDGE_FIGURES)]
set figures [read $handle]
close $handle
if {![regexp {nominal spread ([0-9.]+) ps} $figures -> spread]
    || ![regexp {nominal ([0-9.]+) to ([0-9.]+) ps at the flip-flops} $figures -> earliest latest]} {
  puts "edge limits: no nominal skew or insertion in $::env(FLOW_EDGE_FIGURES)"
  exit 1
}
set skew_limit [expr {$spread + 0.1}]
set insertion_limit [expr {$latest + 0.1}]
