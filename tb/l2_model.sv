module l2_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_req_valid,
  input  logic [34:0]  rd_req_addr,
  input  logic [5:0]   rd_req_id,
  output logic         rd_req_credit,
  output logic         rd_rsp_valid,
  output logic [5:0]   rd_rsp_id,
  output logic [255:0] rd_rsp_data,
  input  logic         wr_valid,
  input  logic [34:0]  wr_addr,
  input  logic [31:0]  wr_mask,
  input  logic [5:0]   wr_id,
  input  logic [255:0] wr_data,
  output logic         wr_credit,
  output logic         wr_done_valid,
  output logic [5:0]   wr_done_id
);

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_ref_pkg::*;
  import lsu_bench_pkg::fail;

  localparam int CREDITS = 16;

  typedef struct {
    bit [5:0] id;
    bit [34:0] address;
    sector_t data;
    longint due;
  } read_t;

  typedef struct {
    bit [5:0] id;
    bit [34:0] address;
    bit [31:0] mask;
    sector_t data;
    bit metadata;
    longint due;
  } beat_t;

  typedef struct {
    bit block;
    bit [32:0] region;
    int last_sector;
    int incomplete;
  } write_id_t;

  // settings, changed by the bench between phases
  int read_latency_min = 4;
  int read_latency_max = 30;
  int credit_delay_min = 1;
  int credit_delay_max = 8;
  int done_delay_min = 2;
  int done_delay_max = 40;
  bit hold_done = 1'b0;
  bit hold_metadata_done = 1'b0;
  int hold_done_id = -1;
  bit hold_metadata_reads = 1'b0;
  bit [31:0] meta_base = '0;

  memory_image image;
  random_source source;

  // counts, read by the bench
  longint cycle = 0;
  int block_reads [8];
  int metadata_reads [8];
  int metadata_writes [8];
  int written_sectors [bit [32:0]];
  longint written_at [bit [32:0]];

  read_t reads [$];
  beat_t beats [$];
  longint read_credit_due [$];
  longint write_credit_due [$];
  bit read_busy [64];
  write_id_t write_ids [64];
  int read_credits;
  int write_credits;

  // Every output is gated by rst_n, so that nothing returns while it is low,
  // not even in the cycle in which it falls.
  logic read_credit_q;
  logic write_credit_q;
  logic read_valid_q;
  logic done_valid_q;

  assign rd_req_credit = read_credit_q & rst_n;
  assign wr_credit = write_credit_q & rst_n;
  assign rd_rsp_valid = read_valid_q & rst_n;
  assign wr_done_valid = done_valid_q & rst_n;

  initial begin
    image = new();
    source = new(64'd1);
    forget_all();
  end

  function automatic void seed(bit [63:0] value);
    source = new(value ^ 64'h4C32);
  endfunction

  function automatic void report(string message);
    fail($sformatf("L2: %s", message));
  endfunction

  function automatic void forget_all();
    reads.delete();
    beats.delete();
    read_credit_due.delete();
    write_credit_due.delete();
    for (int id = 0; id < 64; id++) begin
      read_busy[id] = 1'b0;
      write_ids[id] = '{block: 1'b0, region: '0, last_sector: -1, incomplete: 0};
    end
    read_credits = CREDITS;
    write_credits = CREDITS;
  endfunction

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

  function automatic int outstanding_writes();
    return beats.size();
  endfunction

  function automatic int writes_outstanding(bit [2:0] slice);
    int count;
    count = 0;
    for (int local_id = 0; local_id < 8; local_id++) begin
      count += int'(write_ids[{slice, 3'(local_id)}].incomplete > 0);
    end
    return count;
  endfunction

  function automatic bit region_written(bit [2:0] slice, bit [32:0] region, int except);
    for (int local_id = 0; local_id < 8; local_id++) begin
      write_id_t entry;
      entry = write_ids[{slice, 3'(local_id)}];
      if (local_id != except && entry.incomplete > 0 && entry.region == region) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_metadata(bit [34:0] address, bit [2:0] slice);
    bit [39:0] offset;
    offset = {address, 5'b00000} - {meta_base, 8'h00};
    return offset[39:32] == 8'h00 && address[0] == slice[2];
  endfunction

  // read requests

  function automatic void take_read(bit [34:0] address, bit [5:0] id);
    bit [2:0] slice;
    bit [2:0] local_id;
    slice = id[5:3];
    local_id = id[2:0];

    if (read_credits == 0) begin
      report($sformatf("read of sector %h without a credit", address));
    end else begin
      read_credits--;
    end

    if (local_id > 3'd4) begin
      report($sformatf("read identifier %0d of slice %0d is not used by the specification", local_id, slice));
    end
    if (read_busy[id]) begin
      report($sformatf("read identifier %0d of slice %0d reused while outstanding", local_id, slice));
    end
    if (local_id <= 3'd3) begin
      block_reads[slice]++;
      foreach (reads[index]) begin
        if (reads[index].id[5:3] == slice && reads[index].id[2:0] <= 3'd3 &&
            reads[index].address[34:2] != address[34:2]) begin
          report($sformatf("slice %0d reads block %h while its refill of block %h is under way", slice,
                           address[34:2], reads[index].address[34:2]));
        end
      end
      if (address[1:0] != local_id[1:0]) begin
        report($sformatf("read identifier %0d carries sector %0d", local_id, address[1:0]));
      end
      if (slice_of_byte({address, 5'b00000}) != slice) begin
        report($sformatf("slice %0d reads block sector %h of slice %0d", slice, address,
                         slice_of_byte({address, 5'b00000})));
      end
    end
    if (local_id == 3'd4) begin
      metadata_reads[slice]++;
      if (!in_metadata(address, slice)) begin
        report($sformatf("metadata read of slice %0d at %h, outside its metadata words", slice, address));
      end
    end
    if (region_written(slice, address[34:2], -1)) begin
      report($sformatf("slice %0d reads sector %h while a write to its region is incomplete", slice, address));
    end

    // The data is taken when the read arrives, so that a write completing
    // while the read is under way is not seen by it.
    read_busy[id] = 1'b1;
    reads.push_back('{id: id, address: address, data: image.read_sector(address),
                      due: cycle + longint'(source.between(read_latency_min, read_latency_max))});
    read_credit_due.push_back(cycle + longint'(source.between(credit_delay_min, credit_delay_max)));
  endfunction

  // write beats

  function automatic void take_write(bit [34:0] address, bit [31:0] mask, bit [5:0] id, sector_t data);
    bit [2:0] slice;
    bit [2:0] local_id;
    bit metadata;
    bit [32:0] region;
    int sector;
    bit [31:0] word_mask;
    slice = id[5:3];
    local_id = id[2:0];
    region = address[34:2];
    sector = int'(address[1:0]);
    metadata = 1'b0;

    if (write_credits == 0) begin
      report($sformatf("write of sector %h without a credit", address));
    end else begin
      write_credits--;
    end

    if (mask == 32'hFFFF_FFFF) begin
      if (slice_of_byte({address, 5'b00000}) != slice) begin
        report($sformatf("slice %0d writes block sector %h of slice %0d", slice, address,
                         slice_of_byte({address, 5'b00000})));
      end
    end else begin
      metadata = 1'b1;
      metadata_writes[slice]++;
      word_mask = 32'h0000_00FF << (8 * slice[1:0]);
      if (mask != word_mask && mask != (word_mask & 32'h0F0F_0F0F) && mask != (word_mask & 32'hF0F0_F0F0)) begin
        report($sformatf("slice %0d writes sector %h with mask %h", slice, address, mask));
      end
      if (!in_metadata(address, slice)) begin
        report($sformatf("metadata write of slice %0d at %h, outside its metadata words", slice, address));
      end
    end

    if (region_written(slice, region, int'(local_id))) begin
      report($sformatf("slice %0d writes sector %h while another write to its region is incomplete", slice,
                       address));
    end
    if (!metadata && sector > 0) begin
      if (!write_ids[id].block || write_ids[id].region != region || write_ids[id].last_sector != sector - 1) begin
        report($sformatf("slice %0d writes sector %0d of block %h out of order under identifier %0d", slice,
                         sector, region, local_id));
      end
    end else if (write_ids[id].incomplete > 0) begin
      report($sformatf("write identifier %0d of slice %0d reused while its write is incomplete", local_id,
                       slice));
    end

    write_ids[id].block = !metadata;
    write_ids[id].region = region;
    write_ids[id].last_sector = metadata ? -1 : sector;
    write_ids[id].incomplete++;
    if (!metadata) begin
      written_sectors[region] = sector + 1;
      if (sector == 0) begin
        written_at[region] = lsu_bench_pkg::cycle;
      end
    end
    beats.push_back('{id: id, address: address, mask: mask, data: data, metadata: metadata,
                      due: cycle + longint'(source.between(done_delay_min, done_delay_max))});
    write_credit_due.push_back(cycle + longint'(source.between(credit_delay_min, credit_delay_max)));
  endfunction

  // returns, one of each kind a cycle, picked at random among those due

  function automatic int pick_read();
    int eligible [$];
    foreach (reads[index]) begin
      if (reads[index].due <= cycle && !(hold_metadata_reads && reads[index].id[2:0] == 3'd4)) begin
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    return eligible[source.below(eligible.size())];
  endfunction

  function automatic int pick_beat();
    int eligible [$];
    if (hold_done) begin
      return -1;
    end
    foreach (beats[index]) begin
      if (beats[index].due <= cycle && !(hold_metadata_done && beats[index].metadata) &&
          int'(beats[index].id) != hold_done_id) begin
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    return eligible[source.below(eligible.size())];
  endfunction

  // The design synchronizes rst_n, so its requests are judged from the
  // eighth edge after rst_n falls. The L2 itself drops them at once.
  localparam int RESET_SETTLE = 8;
  int reset_edges = 0;

  always @(posedge clk) begin
    int read_index;
    int beat_index;
    bit read_credit_now;
    bit write_credit_now;
    cycle <= cycle + 1;
    reset_edges = rst_n !== 1'b1 ? reset_edges + 1 : 0;

    if (rst_n !== 1'b1) begin
      if (reset_edges >= RESET_SETTLE && (rd_req_valid !== 1'b0 || wr_valid !== 1'b0)) begin
        report("L2 request valid while rst_n is low");
      end
      forget_all();
      read_credit_q <= 1'b0;
      write_credit_q <= 1'b0;
      read_valid_q <= 1'b0;
      rd_rsp_id <= '0;
      rd_rsp_data <= '0;
      done_valid_q <= 1'b0;
      wr_done_id <= '0;
    end else begin
      if ($isunknown(rd_req_valid) || $isunknown(wr_valid)) begin
        report("an L2 request valid is unknown out of reset");
      end
      if (rd_req_valid === 1'b1 && $isunknown({rd_req_addr, rd_req_id})) begin
        report("a read request carries unknown address or identifier bits");
      end
      if (wr_valid === 1'b1 && $isunknown({wr_addr, wr_id, wr_mask})) begin
        report("a write beat carries unknown address, identifier or mask bits");
      end
      if (rd_req_valid === 1'b1) begin
        take_read(rd_req_addr, rd_req_id);
      end
      if (wr_valid === 1'b1) begin
        take_write(wr_addr, wr_mask, wr_id, wr_data);
      end
      if (rd_req_credit) begin
        read_credits++;
      end
      if (wr_credit) begin
        write_credits++;
      end

      read_credit_now = read_credit_due.size() > 0 && read_credit_due[0] <= cycle;
      if (read_credit_now) begin
        void'(read_credit_due.pop_front());
      end
      read_credit_q <= read_credit_now;
      write_credit_now = write_credit_due.size() > 0 && write_credit_due[0] <= cycle;
      if (write_credit_now) begin
        void'(write_credit_due.pop_front());
      end
      write_credit_q <= write_credit_now;

      read_index = pick_read();
      if (read_index >= 0) begin
        read_valid_q <= 1'b1;
        rd_rsp_id <= reads[read_index].id;
        rd_rsp_data <= reads[read_index].data;
        read_busy[reads[read_index].id] = 1'b0;
        reads.delete(read_index);
      end else begin
        read_valid_q <= 1'b0;
      end

      beat_index = pick_beat();
      if (beat_index >= 0) begin
        beat_t beat;
        beat = beats[beat_index];
        image.write_sector(beat.address, beat.data, beat.mask);
        write_ids[beat.id].incomplete--;
        done_valid_q <= 1'b1;
        wr_done_id <= beat.id;
        beats.delete(beat_index);
      end else begin
        done_valid_q <= 1'b0;
      end
    end
  end

endmodule
