source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low so that only the functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays take a 10% derate each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# The top's register and the spine wire take 545 ps (60% of the period) on each
# side of every hop across the slice edge, and the slice keeps the rest.
set outside [at_mean_arrival clk]
set spine_share 545

# request
set request_inputs [get_ports {req_valid req_op* req_core* req_tag* req_tile* req_block* req_word* req_mask* req_data*}]
set_input_delay {*}$outside -max $spine_share $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $spine_share [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# response
set response_outputs [get_ports {rsp_valid rsp_core* rsp_tag* rsp_data*}]
set_output_delay {*}$outside -max $spine_share $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max $spine_share [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# l2 read request
set read_request_outputs [get_ports {l2_rd_req_valid l2_rd_req_addr* l2_rd_req_id*}]
set_output_delay {*}$outside -max $spine_share $read_request_outputs
set_output_delay {*}$outside -min 0 $read_request_outputs
set_input_delay {*}$outside -max $spine_share [get_ports l2_rd_req_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_rd_req_ready]

# l2 read data
set read_data_inputs [get_ports {l2_rd_rsp_valid l2_rd_rsp_id* l2_rd_rsp_data*}]
set_input_delay {*}$outside -max $spine_share $read_data_inputs
set_input_delay {*}$outside -min 0 $read_data_inputs

# l2 write
set write_outputs [get_ports {l2_wr_valid l2_wr_addr* l2_wr_mask* l2_wr_id* l2_wr_data*}]
set_output_delay {*}$outside -max $spine_share $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max $spine_share [get_ports l2_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_wr_ready]

# l2 write completion
set completion_inputs [get_ports {l2_wr_done_valid l2_wr_done_id*}]
set_input_delay {*}$outside -max $spine_share $completion_inputs
set_input_delay {*}$outside -min 0 $completion_inputs

# configuration
set configuration_inputs [get_ports {cfg_valid cfg_addr* cfg_data* flush_req}]
set_input_delay {*}$outside -max $spine_share $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set_output_delay {*}$outside -max $spine_share [get_ports flush_done]
set_output_delay {*}$outside -min 0 [get_ports flush_done]

# reset and slice number
set control_inputs [get_ports {rst_n slice_id*}]
set_input_delay {*}$outside -max $spine_share $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan
set_input_delay {*}$outside -max $spine_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $spine_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
