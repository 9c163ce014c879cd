# CLOCK CLK
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# MODE
# Functional mode: the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The record SRAMs and the register files have typical views only, so they take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# DESIGN RULES
set_max_transition 120 [current_design]
set_max_transition -data_path 120 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine ports: bin, record, frame state, writeback, status and scan
# 160 ps = spine register clock-to-output (100 ps at SS with derate) + channel wire and one repeater (30 ps)
# + clock offset between the spine register and the slice registers (30 ps).
set spine_in [get_ports {bin_valid bin_tag* bin_count* rec_valid rec_data* cfg_* wb_credit scan_in*}]
set spine_out [get_ports {bin_credit rec_credit wb_req wb_valid wb_data* wb_last wb_depth stat_* scan_out*}]
set_input_delay {*}$core -max 160 $spine_in
set_input_delay {*}$core -min 0 $spine_in
set_output_delay {*}$core -max 160 $spine_out
set_output_delay {*}$core -min 0 $spine_out

# Core reset
# 400 ps = the reset synchronizer at the head drives every core flip-flop in one cycle through a
# buffer tree across the top (about 650 um of wire with repeaters, 350 ps at SS) + 50 ps of clock offset.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Shader link
# 325 ps = the top's 285 ps + 40 ps for the top's port buffer, the wire across the outer channel
# and the offset between the top's mean clock arrival and the slice's.
set shader_in [get_ports {sh_q_ready sh_r_valid sh_r_data*}]
set shader_out [get_ports {sh_q_valid sh_q_data* sh_r_ready}]
set_input_delay {*}$core -max 325 $shader_in
set_input_delay {*}$core -min 0 $shader_in
set_output_delay {*}$core -max 325 $shader_out
set_output_delay {*}$core -min 0 $shader_out
