module core_port (
  input  int           core,
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [35:0]  req_addr,
  output logic [15:0]  req_mask,
  output logic [127:0] req_data,
  output logic [5:0]   req_tag,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [5:0]   rsp_tag,
  input  logic [127:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_ref_pkg::*;
  import lsu_bench_pkg::*;

  request_t current;
  bit holding;
  bit tag_busy [64];
  bit response_waiting;
  logic [5:0] waiting_tag;
  logic [127:0] waiting_data;

  // the first acceptance since the bench cleared it, read by the bench
  longint first_accept_after_reset;

  // The design synchronizes rst_n, so the port is judged in reset from the
  // eighth edge after rst_n falls. The reset takes hold two cycles after the
  // fall, so a request taken from the third edge on is taken in reset.
  localparam int RESET_SETTLE = 8;
  localparam int TRANSFER_SETTLE = 3;
  int reset_edges;

  initial begin
    holding = 1'b0;
    response_waiting = 1'b0;
    first_accept_after_reset = -1;
    reset_edges = 0;
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    req_valid = 1'b0;
    req_op = '0;
    req_addr = '0;
    req_mask = '0;
    req_data = '0;
    req_tag = '0;
    rsp_ready = 1'b0;
  end

  function automatic int free_tag();
    int start;
    start = port_random[core].below(64);
    for (int step = 0; step < 64; step++) begin
      if (!tag_busy[(start + step) % 64]) begin
        return (start + step) % 64;
      end
    end
    return -1;
  endfunction

  // the bench withdraws every request and outstanding load at a core reset
  function automatic void drop_all();
    holding = 1'b0;
    response_waiting = 1'b0;
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag] = 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    in_reset = rst_n !== 1'b1;
    reset_edges = in_reset ? reset_edges + 1 : 0;

    // reset contract
    if (rst_n === 1'b0 && reset_edges >= RESET_SETTLE) begin
      if (req_ready !== 1'b0) begin
        fail($sformatf("core%0d_req_ready is %b while rst_n is low", core, req_ready));
      end
      if (rsp_valid !== 1'b0) begin
        fail($sformatf("core%0d_rsp_valid is %b while rst_n is low", core, rsp_valid));
      end
    end else if (rst_n === 1'b1 && ($isunknown(req_ready) || $isunknown(rsp_valid))) begin
      fail($sformatf("core %0d ready or response valid is unknown out of reset", core));
    end

    // request transfer
    if (holding && req_valid === 1'b1 && req_ready === 1'b1) begin
      if (in_reset && reset_edges >= TRANSFER_SETTLE) begin
        fail($sformatf("core %0d request accepted in clk cycle %0d after rst_n fell, once the reset has taken hold",
                       core, reset_edges));
      end
      if (first_accept_after_reset < 0) begin
        first_accept_after_reset = cycle;
      end
      board.accept(core, current, req_tag);
      holding = 1'b0;
    end

    // response transfer, and the response held while the core stalls it
    if (rsp_valid === 1'b1 && response_waiting && (rsp_tag !== waiting_tag || rsp_data !== waiting_data)) begin
      fail($sformatf("core %0d response changes from tag %0d to %0d before the core takes it", core, waiting_tag,
                     rsp_tag));
    end
    if (response_waiting && rsp_valid !== 1'b1 && !in_reset) begin
      fail($sformatf("core %0d response with tag %0d withdrawn before the core takes it", core, waiting_tag));
    end
    // Nothing is taken in reset: from a random start the response register
    // holds anything until the reset reaches it.
    response_waiting = 1'b0;
    if (in_reset) begin
      response_waiting = 1'b0;
    end else if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      if ($isunknown(rsp_tag)) begin
        fail($sformatf("core %0d response tag is unknown", core));
      end else begin
        tag_busy[rsp_tag] = 1'b0;
        board.respond(core, rsp_tag, rsp_data);
      end
    end else if (rsp_valid === 1'b1) begin
      response_waiting = 1'b1;
      waiting_tag = rsp_tag;
      waiting_data = rsp_data;
    end

    // next request
    if (in_reset && !present_in_reset[core] && holding) begin
      requests[core].push_front(current);
      holding = 1'b0;
    end
    if (!holding && requests[core].size() > 0 && (!in_reset || present_in_reset[core]) &&
        !port_random[core].chance(gap_percent[core])) begin
      int tag;
      tag = requests[core][0].op == OP_LOAD ? free_tag() : port_random[core].below(64);
      if (tag >= 0) begin
        current = requests[core].pop_front();
        holding = 1'b1;
        if (current.op == OP_LOAD) begin
          tag_busy[tag] = 1'b1;
        end
        req_op <= current.op;
        req_addr <= current.address;
        req_mask <= current.mask;
        req_data <= current.data;
        req_tag <= 6'(tag);
      end
    end
    req_valid <= holding;
    rsp_ready <= !port_random[core].chance(100 - ready_percent[core]);
  end

endmodule
