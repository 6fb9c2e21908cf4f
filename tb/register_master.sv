module register_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_bench_pkg::fail;

  localparam int TIMEOUT = 1000;

  typedef enum int {IDLE, REQUEST, RELEASE} state_t;

  // the access that the task hands to the clocked process, and its outcome
  bit pending;
  bit pending_write;
  bit [7:0] pending_address;
  bit [31:0] pending_data;
  bit finished;
  bit completed;
  bit [31:0] read_value;

  state_t state;
  int waited;

  // register-clock edges since rst_n, and since reg_rst_n, was last seen
  // high. reg_ack is judged in reset from the third edge, because the design
  // synchronizes reg_rst_n.
  int core_reset_edges;
  int register_reset_edges;
  logic previous_ack;
  logic previous_req;
  logic [31:0] previous_rdata;
  int accesses;
  int dropped;

  // With synchronized_reset set, the master sees reg_rst_n through two flops,
  // as the design does. It holds an access through the two reg_clk edges
  // after the pin falls, then lowers reg_req and drives its reset values on
  // the fields.
  bit synchronized_reset;
  bit reset_write;
  bit [7:0] reset_address;
  bit [31:0] reset_data;
  bit [1:0] reset_sync;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pending = 1'b0;
    finished = 1'b0;
    state = IDLE;
    waited = 0;
    core_reset_edges = 0;
    register_reset_edges = 0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    previous_rdata = '0;
    accesses = 0;
    dropped = 0;
    synchronized_reset = 1'b0;
    reset_write = 1'b0;
    reset_address = '0;
    reset_data = '0;
    reset_sync = 2'b00;
  end

  // handshake checks
  always @(posedge reg_clk) begin
    core_reset_edges = rst_n === 1'b1 ? 0 : core_reset_edges + 1;
    register_reset_edges = reg_rst_n === 1'b1 ? 0 : register_reset_edges + 1;

    if (reg_rst_n === 1'b0) begin
      if (register_reset_edges >= 3 && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b while reg_rst_n is low", reg_ack));
      end
    end else if (reg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown out of reset");
      end
      if (reg_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1) begin
        fail("reg_ack rises without a request");
      end
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata) begin
        fail($sformatf("reg_rdata changes from %h to %h while reg_ack is 1", previous_rdata, reg_rdata));
      end
      if (core_reset_edges >= 4 && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is 1 %0d register cycles after rst_n fell", core_reset_edges - 1));
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  // The 4-phase master. An access that reg_rst_n interrupts is dropped, and
  // the master lowers its request.
  always @(posedge reg_clk) begin
    bit in_reset;
    reset_sync = {reset_sync[0], reg_rst_n === 1'b1};
    in_reset = synchronized_reset ? !reset_sync[1] : reg_rst_n !== 1'b1;
    case (state)
      IDLE: begin
        if (pending && (in_reset || reg_ack !== 1'b0)) begin
          waited++;
          if (waited > TIMEOUT) begin
            fail($sformatf("register port not idle for the access at %h", pending_address));
            pending = 1'b0;
            completed = 1'b0;
            finished = 1'b1;
          end
        end else if (pending) begin
          pending = 1'b0;
          reg_req <= 1'b1;
          reg_write <= pending_write;
          reg_addr <= pending_address;
          reg_wdata <= pending_data;
          waited = 0;
          state = REQUEST;
        end
      end
      REQUEST: begin
        waited++;
        if (in_reset) begin
          reg_req <= 1'b0;
          if (synchronized_reset) begin
            reg_write <= reset_write;
            reg_addr <= reset_address;
            reg_wdata <= reset_data;
          end
          dropped++;
          completed = 1'b0;
          finished = 1'b1;
          state = IDLE;
        end else if (reg_ack === 1'b1) begin
          read_value = reg_rdata;
          reg_req <= 1'b0;
          waited = 0;
          state = RELEASE;
        end else if (waited > TIMEOUT) begin
          fail($sformatf("register access at %h gets no reg_ack in %0d register cycles", reg_addr, TIMEOUT));
          reg_req <= 1'b0;
          completed = 1'b0;
          finished = 1'b1;
          state = IDLE;
        end
      end
      RELEASE: begin
        waited++;
        if (in_reset) begin
          dropped++;
          completed = 1'b0;
          finished = 1'b1;
          state = IDLE;
        end else if (reg_ack === 1'b0) begin
          accesses++;
          completed = 1'b1;
          finished = 1'b1;
          state = IDLE;
        end else if (waited > TIMEOUT) begin
          fail($sformatf("reg_ack of the access at %h stays 1 after reg_req fell", reg_addr));
          completed = 1'b0;
          finished = 1'b1;
          state = IDLE;
        end
      end
      default: state = IDLE;
    endcase
  end

  // Hands one access to the master while reg_clk is low, so that reg_req
  // rises at the next rising edge, or at the first one after reg_rst_n, and
  // waits for its end.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] value, output bit done);
    if (reg_clk !== 1'b0) begin
      @(negedge reg_clk);
    end
    pending_write = write;
    pending_address = address;
    pending_data = data;
    finished = 1'b0;
    waited = 0;
    pending = 1'b1;
    while (!finished) begin
      @(negedge reg_clk);
    end
    value = completed ? read_value : '0;
    done = completed;
  endtask

endmodule
