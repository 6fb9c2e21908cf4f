source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
# The tester runs both clocks from one 100 MHz source while it shifts, so the
# chains may pass from one clock to the other without a lockup latch.
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan enable is held high so that only the shift paths are timed in this mode.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester budgets
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set core_inputs [get_ports {core*_req_valid core*_req_op* core*_req_addr* core*_req_mask* core*_req_data* core*_req_tag* core*_rsp_ready l2_rd_req_credit l2_rd_rsp_* l2_wr_credit l2_wr_done_* scan_in*}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_tag* core*_rsp_data* l2_rd_req_valid l2_rd_req_addr* l2_rd_req_id* l2_wr_valid l2_wr_addr* l2_wr_mask* l2_wr_id* l2_wr_data* scan_out*}]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 4000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 4000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# resets
# Both resets are asynchronous and enter through reset synchronizers, so they
# get a bound of one shift period in place of a budget and no hold check. The
# input delay of 0 only gives the bound a start.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]


# clock crossings
# While scan_en is 1 every flop takes its scan input, and no chain links a
# reg_clk flop to a clk flop (the floorplan check holds the chains to that
# order), so the functional paths from reg_clk to clk capture nothing here.
# They are not held at the clk registers. The scan links from clk to reg_clk,
# and the scan outputs that reg_clk flops drive, keep their hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [all_registers -clock clk -data_pins]

# The same holds at the enables of the register port's four clk clock gates,
# which reg_clk flops drive: the gates' SE pins take scan_en, which holds them
# open while shifting, so the enables gate no clock edge here. These are
# clock-gating checks, whose endpoint is the ENA pin itself.
set clk_gate_enables [get_pins {
  u_reg_port.u_clear_color_gate.u_icg/ENA
  u_reg_port.u_meta_base_gate.u_icg/ENA
  u_reg_port.u_read_value_gate.u_icg/ENA
  u_reg_port.u_config_gate.u_icg/ENA
}]
set_false_path -hold -from [get_clocks reg_clk] -to $clk_gate_enables
