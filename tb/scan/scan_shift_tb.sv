module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int FILL_MARGIN = 8;
  localparam int GAP = 8;

  // both clocks from one 100 MHz source, as in shift

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef SCAN_TOP
  veldt_lsu dut (
    .core0_req_valid(1'b0), .core0_req_op('0), .core0_req_addr('0), .core0_req_mask('0),
    .core0_req_data('0), .core0_req_tag('0), .core0_rsp_ready(1'b0),
    .core1_req_valid(1'b0), .core1_req_op('0), .core1_req_addr('0), .core1_req_mask('0),
    .core1_req_data('0), .core1_req_tag('0), .core1_rsp_ready(1'b0),
    .core2_req_valid(1'b0), .core2_req_op('0), .core2_req_addr('0), .core2_req_mask('0),
    .core2_req_data('0), .core2_req_tag('0), .core2_rsp_ready(1'b0),
    .core3_req_valid(1'b0), .core3_req_op('0), .core3_req_addr('0), .core3_req_mask('0),
    .core3_req_data('0), .core3_req_tag('0), .core3_rsp_ready(1'b0),
    .l2_rd_req_credit(1'b0), .l2_rd_rsp_valid(1'b0), .l2_rd_rsp_id('0), .l2_rd_rsp_data('0),
    .l2_wr_credit(1'b0), .l2_wr_done_valid(1'b0), .l2_wr_done_id('0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .clk(clk), .rst_n(rst_n), .reg_clk(clk), .reg_rst_n(reg_rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  lsu_slice dut (
    .clk(clk), .rst_n(rst_n), .slice_id(3'd0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .req_valid(1'b0), .req_op('0), .req_core('0), .req_tag('0), .req_tile('0), .req_block('0),
    .req_word('0), .req_mask('0), .req_data('0), .rsp_ready(1'b0),
    .l2_rd_req_ready(1'b0), .l2_rd_rsp_valid(1'b0), .l2_rd_rsp_id('0), .l2_rd_rsp_data('0),
    .l2_wr_ready(1'b0), .l2_wr_done_valid(1'b0), .l2_wr_done_id('0),
    .cfg_valid(1'b0), .cfg_addr('0), .cfg_data('0), .flush_req(1'b0)
  );
`endif

  // chain facts from the netlist

  int netlist_length [CHAINS];
  bit netlist_inverting [CHAINS];
  int longest;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "the chain facts give %0d chains, the bench expects %0d", chains, CHAINS);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int inverting;
      name = $sformatf("length_%0d=%%d", k);
      if (!$value$plusargs(name, netlist_length[k]) || netlist_length[k] < 1) begin
        $fatal(1, "no length for chain %0d", k);
      end
      name = $sformatf("inverting_%0d=%%d", k);
      if (!$value$plusargs(name, inverting)) begin
        $fatal(1, "no polarity for chain %0d", k);
      end
      netlist_inverting[k] = inverting[0];
      if (netlist_length[k] > longest) longest = netlist_length[k];
    end
  end

  // stimulus
  // A fill of zeros flushes every chain, a single one marks the length, and a
  // random burst as long as the longest chain follows it.

  int fill;
  int burst_start;
  int cycles;
  bit stimulus [CHAINS][];
  logic observed [CHAINS][];

  task automatic build_stimulus();
    fill = longest + FILL_MARGIN;
    burst_start = fill + 1 + GAP;
    cycles = burst_start + longest + longest + FILL_MARGIN;
    for (int k = 0; k < CHAINS; k++) begin
      stimulus[k] = new[cycles];
      observed[k] = new[cycles];
      for (int n = 0; n < cycles; n++) begin
        stimulus[k][n] = 1'b0;
        if (n == fill) stimulus[k][n] = 1'b1;
        if (n >= burst_start && n < burst_start + longest) stimulus[k][n] = $urandom_range(1);
      end
    end
  endtask

  // shift
  // Inputs change and outputs are sampled at the falling edge, so that
  // observed[k][n] holds the chain's output after rising edge n.

  initial begin
    #1;
    build_stimulus();

    // resets at their minimum length, 40 clk cycles
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    for (int k = 0; k < CHAINS; k++) scan_in[k] = stimulus[k][0];
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n] = scan_out[k];
        if (n + 1 < cycles) scan_in[k] = stimulus[k][n + 1];
      end
    end

    check_chains();
    $finish;
  end

  // check
  // The output after edge n is the input of edge n - length + 1, inverted
  // when the chain inverts. From there on no output may be unknown.

  task automatic check_chains();
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int known = -1;
      int arrival = -1;
      int unknown = -1;
      int wrong = 0;
      int first_wrong = -1;
      int length;
      logic level;
      string verdict;

      for (int n = 0; n < cycles; n++) begin
        if (known < 0 && !$isunknown(observed[k][n])) known = n;
        if (unknown < 0 && n >= netlist_length[k] - 1 && $isunknown(observed[k][n])) unknown = n;
      end
      if (known >= 0) begin
        level = observed[k][known];
        for (int n = known; n < cycles && arrival < 0; n++) begin
          if (observed[k][n] !== level) arrival = n;
        end
      end
      length = arrival - fill + 1;

      if (arrival >= 0 && arrival >= fill) begin
        for (int n = arrival; n < cycles; n++) begin
          if (observed[k][n] !== (stimulus[k][n - length + 1] ^ level)) begin
            if (first_wrong < 0) first_wrong = n;
            wrong++;
          end
        end
      end

      if (unknown >= 0) begin
        verdict = $sformatf("FAIL unknown output from cycle %0d", unknown);
      end else if (known < 0 || arrival < 0) begin
        verdict = "FAIL the marker never arrives";
      end else if (arrival < fill) begin
        verdict = $sformatf("FAIL the output leaves the fill at cycle %0d, before the marker", arrival);
      end else if (length != netlist_length[k]) begin
        verdict = $sformatf("FAIL length %0d, the netlist gives %0d", length, netlist_length[k]);
      end else if (level !== netlist_inverting[k]) begin
        verdict = $sformatf("FAIL %s, the netlist gives %s", level ? "inverting" : "not inverting",
          netlist_inverting[k] ? "inverting" : "not inverting");
      end else if (wrong > 0) begin
        verdict = $sformatf("FAIL %0d wrong bits from cycle %0d", wrong, first_wrong);
      end else begin
        verdict = "PASS";
      end

      $display("chain %0d: netlist %0d flops %s, shifted %0d cycles %s, %0d bits compared: %s",
        k, netlist_length[k], netlist_inverting[k] ? "inverting" : "not inverting",
        known < 0 || arrival < 0 ? 0 : length, level === 1'b1 ? "inverting" : level === 1'b0 ? "not inverting" : "unknown",
        arrival < fill ? 0 : cycles - arrival, verdict);
      if (verdict != "PASS") failures++;
    end

    if (failures > 0) begin
      $error("%0d of %0d chains fail", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
  endtask

endmodule
