# CLOCK CLK
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# CLOCK RING_CLK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

# MODE
# Functional mode: the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_transition 120 [current_design]
set_max_transition -data_path 120 [get_clocks {clk ring_clk}]
set_max_transition -clock_path 60 [get_clocks {clk ring_clk}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set core [at_mean_arrival clk]

# Fabric AXI4 read and write ports
set fabric_in [get_ports -filter "direction == input" fab_*]
set fabric_out [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$core -max 390 $fabric_in
set_input_delay {*}$core -min 0 $fabric_in
set_output_delay {*}$core -max 390 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# Shader links of the eight slices
set shader_in [get_ports -filter "direction == input" sh*]
set shader_out [get_ports -filter "direction == output" sh*]
set_input_delay {*}$core -max 285 $shader_in
set_input_delay {*}$core -min 0 $shader_in
set_output_delay {*}$core -max 285 $shader_out
set_output_delay {*}$core -min 0 $shader_out

# Core scan chains 0 to 7, beside the fabric ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 390 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 390 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan setup in functional mode
# With scan_en at 0 no slice selects its scan inputs, so the chains between the scan ports and the
# slices carry nothing here and their setup is timed in the shift mode alone. Hold stays, as it
# holds in both modes. The equivalence proof of the routed netlist with scan_en at 0 against the
# RTL, whose slices read no scan input, shows that these paths reach no register or port.
set_false_path -setup -from $core_scan_in
set_false_path -setup -to $core_scan_out
set_false_path -setup -to [get_pins {g_slice*/scan_in*}]

# RING_CLK INTERFACES
set ring [at_mean_arrival ring_clk]

# Register ring
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Ring scan chain 8
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS RESETS
# Each reset pin feeds only its own two-flop synchronizer, so it has no budget against a clock.
# The bound keeps the wire to the synchronizer within a cycle of the clock that samples it.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# The core reset is asserted asynchronously and released under the synchronizer, so hold has no meaning for it.
set_false_path -hold -from [get_ports rst_n]
# The ring reset pin feeds only the ring's synchronizer, and its bound is one functional ring cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset is asserted asynchronously and released under the synchronizer, so hold has no meaning for it.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# Frame, start and status words cross between clk and ring_clk only through the request and
# acknowledge synchronizers, with the data held while the request is high. One core cycle
# bounds every crossing wire, so data settle before the two-flop synchronizer passes the request.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so the crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring to the core.
set_max_delay 709 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so the crossings have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
