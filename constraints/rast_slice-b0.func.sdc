source constraints/rast_slice.func.sdc

# B0 STEPPING
# The reliability review after netlist freeze doubles the hold margin and tightens data edges to
# 90 ps. Clock edges keep their 60 ps limit.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 90 [current_design]
set_max_transition -data_path 90 [get_clocks clk]
