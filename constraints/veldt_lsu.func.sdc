source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held low so that only the functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# core requests
set request_inputs [get_ports {core*_req_valid core*_req_op* core*_req_addr* core*_req_mask* core*_req_data* core*_req_tag*}]
set_input_delay {*}$core_side -max 350 $request_inputs
set_input_delay {*}$core_side -min 0 $request_inputs
set_output_delay {*}$core_side -max 350 [get_ports core*_req_ready]
set_output_delay {*}$core_side -min 0 [get_ports core*_req_ready]

# core responses
set response_outputs [get_ports {core*_rsp_valid core*_rsp_tag* core*_rsp_data*}]
set_output_delay {*}$core_side -max 350 $response_outputs
set_output_delay {*}$core_side -min 0 $response_outputs
set_input_delay {*}$core_side -max 350 [get_ports core*_rsp_ready]
set_input_delay {*}$core_side -min 0 [get_ports core*_rsp_ready]

# l2 read
set read_outputs [get_ports {l2_rd_req_valid l2_rd_req_addr* l2_rd_req_id*}]
set read_inputs [get_ports {l2_rd_req_credit l2_rd_rsp_valid l2_rd_rsp_id* l2_rd_rsp_data*}]
set_output_delay {*}$core_side -max 450 $read_outputs
set_output_delay {*}$core_side -min 0 $read_outputs
set_input_delay {*}$core_side -max 450 $read_inputs
set_input_delay {*}$core_side -min 0 $read_inputs

# l2 write
set write_outputs [get_ports {l2_wr_valid l2_wr_addr* l2_wr_mask* l2_wr_id* l2_wr_data*}]
set write_inputs [get_ports {l2_wr_credit l2_wr_done_valid l2_wr_done_id*}]
set_output_delay {*}$core_side -max 450 $write_outputs
set_output_delay {*}$core_side -min 0 $write_outputs
set_input_delay {*}$core_side -max 450 $write_inputs
set_input_delay {*}$core_side -min 0 $write_inputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 4000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# scan
# The scan pins carry nothing in this mode, and their chains cross the die to
# the slices at the far end. They are bounded by one shift period, at which they
# carry data, in place of a budget, with no hold check. The input delay of 0
# only gives the bound a start.
set_input_delay {*}$core_side 0 [get_ports scan_in*]
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# Both resets are asynchronous and enter through reset synchronizers, so they
# get a bound of one clk period in place of a budget and no hold check. The
# input delay of 0 only gives the bound a start.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock crossings
# The register handshake crosses between the clocks through two-flop
# synchronizers, and its data stand still for at least two clk periods before
# they are read, so each crossing is bounded by one clk period and not held.
set_max_delay -ignore_clock_latency 909 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
