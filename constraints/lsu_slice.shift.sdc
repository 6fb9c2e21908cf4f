source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high so that only the shift paths are timed in this mode.
set_case_analysis 1 [get_ports scan_en]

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

# tester budgets
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n slice_id* scan_in* req_valid req_op* req_core* req_tag* req_tile* req_block* req_word* req_mask* req_data* rsp_ready l2_rd_req_ready l2_rd_rsp_* l2_wr_ready l2_wr_done_* cfg_* flush_req}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
