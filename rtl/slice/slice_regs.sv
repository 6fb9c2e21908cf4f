module slice_regs
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic [1:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic flush_req,
  output logic flush_done,
  output logic [31:0] clear_color,
  output logic [31:0] meta_base,
  output logic flush_active,
  input  logic flush_complete
);

  logic config_valid;
  logic [1:0] config_address;
  logic [31:0] config_data;
  logic config_clk;
  logic flush_request;
  logic clear_color_load;
  logic clear_color_clk;
  logic meta_base_load;
  logic meta_base_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
      flush_request <= flush_req;
    end
  end

  clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_valid),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  // configuration registers
  // CTRL has no bit that acts in a slice, so a CTRL write matches neither decode.
  assign clear_color_load = config_valid && config_address == CFG_CLEAR_COLOR;
  assign meta_base_load = config_valid && config_address == CFG_META_BASE;

  clock_gate u_clear_color_gate (
    .clk(clk),
    .enable(clear_color_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(clear_color_clk)
  );

  always_ff @(posedge clear_color_clk) begin
    if (!rst_n) begin
      clear_color <= '0;
    end else begin
      clear_color <= config_data;
    end
  end

  clock_gate u_meta_base_gate (
    .clk(clk),
    .enable(meta_base_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(meta_base_clk)
  );

  always_ff @(posedge meta_base_clk) begin
    if (!rst_n) begin
      meta_base <= '0;
    end else begin
      meta_base <= config_data;
    end
  end

  // flush handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_request && (flush_done || flush_complete);
    end
  end

  assign flush_active = flush_request && !flush_done;

endmodule
