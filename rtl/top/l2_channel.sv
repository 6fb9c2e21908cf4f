module l2_channel #(
  parameter int WIDTH = 38,
  parameter int CREDITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] slice_valid,
  output logic [7:0] slice_ready,
  input  logic [7:0][WIDTH-1:0] slice_data,
  input  logic credit,
  output logic port_valid,
  output logic [2:0] port_slice,
  output logic [WIDTH-1:0] port_data
);

  logic [7:0] grant;
  logic granted;
  logic transfer;
  logic unused_grant;
  logic credit_returned;
  logic [4:0] credits;
  logic [WIDTH-1:0] selected;
  logic [2:0] selected_slice;
  logic port_clk;

  // one-cycle grants
  // The registered ready is a grant for the next cycle to one slice, backed by a
  // credit reserved at the grant. The port register is then always free for the
  // transfer, so the slice edge needs no second entry.
  round_robin #(.INDEX_BITS(3)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(slice_valid),
    .enable(credits != 5'd0),
    .advance(granted),
    .grant(grant)
  );

  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
    end else begin
      slice_ready <= grant;
    end
  end

  // credits
  // A grant to a slice that sent its last beat in the cycle before goes unused,
  // and its reserved credit comes back.
  assign transfer = |(slice_ready & slice_valid);
  assign unused_grant = (|slice_ready) && !transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 5'(CREDITS);
    end else begin
      credit_returned <= credit;
      credits <= credits + 5'(credit_returned) + 5'(unused_grant) - 5'(granted);
    end
  end

  // port register
  always_comb begin
    selected = '0;
    selected_slice = '0;
    for (int slice = 0; slice < 8; slice++) begin
      selected = selected | (slice_data[slice] & {WIDTH{slice_ready[slice]}});
      selected_slice = selected_slice | (slice_ready[slice] ? 3'(slice) : 3'd0);
    end
  end

  clock_gate u_port_gate (
    .clk(clk),
    .enable(transfer),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_slice <= selected_slice;
    port_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

endmodule
