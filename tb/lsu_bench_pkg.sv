package lsu_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_ref_pkg::*;

  typedef struct {
    bit [1:0] op;
    bit [35:0] address;
    bit [15:0] mask;
    word_t data;
    bit check;
    int order;
  } request_t;

  typedef struct {
    word_t value;
    bit [15:0] defined;
    int core;
    int order;
  } version_t;

  typedef struct {
    bit [35:0] address;
    int order;
    longint accepted;
    int low;
    bit check;
  } load_t;

  // run state shared by the bench modules

  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  string phase = "start";

  request_t requests [4][$];
  int next_order [4];
  int gap_percent [4];
  int ready_percent [4];
  bit present_in_reset [4];
  random_source port_random [4];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("cycle %0d, %s: %s", cycle, phase, message);
    end
    if (errors <= 20) begin
      $display("ERROR cycle %0d, %s: %s", cycle, phase, message);
    end
  endfunction

  function automatic bit same_bytes(word_t expected, logic [127:0] actual, bit [15:0] mask);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (mask[byte_index] && actual[8 * byte_index +: 8] !== expected[8 * byte_index +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic word_t merge_bytes(word_t old_value, bit [15:0] mask, word_t data);
    word_t merged;
    merged = old_value;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (mask[byte_index]) begin
        merged[8 * byte_index +: 8] = data[8 * byte_index +: 8];
      end
    end
    return merged;
  endfunction

  // The stores to one word since the last barrier, oldest first. Entry 0 is
  // the value before them. A load may see any entry from its lower bound to
  // the newest one that its own core's order allows.
  class word_state;
    version_t versions [$];
    int floor [4];
    bit ambiguous;

    function new(word_t value, bit [15:0] defined);
      versions.push_back('{value: value, defined: defined, core: -1, order: -1});
      for (int core = 0; core < 4; core++) begin
        floor[core] = 0;
      end
      ambiguous = 1'b0;
    endfunction
  endclass

  class scoreboard;
    core_view view;
    word_state words [bit [35:0]];
    int served [4][8];
    load_t pending [4][64];
    bit pending_valid [4][64];
    int outstanding [4];
    int latest_response [4];
    bit stored_blocks [bit [32:0]];
    longint stored_at [bit [32:0]];
    bit checked_tiles [bit [29:0]];

    // Blocks that a store or a CLEAR changed since the run began, kept
    // across flushes for the image that the two revisions must share
    bit changed_blocks [bit [32:0]];

    // Written blocks of the last image check, by the setting of CTRL.MIN_BASE
    // that they were judged against. They are queues and not counters,
    // because the simulator folds counters of that loop to their first value.
    bit [32:0] with_minimum [$];
    bit [32:0] across_change [$];
    bit [32:0] other_setting [$];

    // CTRL.MIN_BASE at the last barrier, and each change since then with the
    // cycles in which its register write started and completed
    bit minimum_base_before;
    longint change_start [$];
    longint change_end [$];
    bit change_value [$];

    // responses by request order, for directed checks
    logic [127:0] results [4][int];
    longint accepted_at [4][int];
    longint answered_at [4][int];

    // counts
    int loads_checked;
    int loads_unchecked;
    int out_of_order;
    int accepted_requests;

    // store-rate window over every core port
    bit rate_window;
    int rate_count;
    longint rate_first;
    longint rate_last;

    // load latency window
    bit latency_window;
    int latency_count;
    longint latency_largest;

    function new();
      view = new();
      barrier();
      for (int core = 0; core < 4; core++) begin
        outstanding[core] = 0;
        latest_response[core] = -1;
        for (int tag = 0; tag < 64; tag++) begin
          pending_valid[core][tag] = 1'b0;
        end
      end
    endfunction

    function word_state word(bit [35:0] address);
      if (!words.exists(address)) begin
        words[address] = new(view.read(address), view.defined_bytes(address));
      end
      return words[address];
    endfunction

    function bit known_served(int core, int slice, int order);
      return core >= 0 && order <= served[core][slice];
    endfunction

    // every request accepted so far is served; histories start again
    function void barrier();
      words.delete();
      stored_blocks.delete();
      stored_at.delete();
      if (change_value.size() > 0) begin
        minimum_base_before = change_value[$];
      end
      change_start.delete();
      change_end.delete();
      change_value.delete();
      for (int core = 0; core < 4; core++) begin
        for (int slice = 0; slice < 8; slice++) begin
          served[core][slice] = -1;
        end
      end
    endfunction

    function void resync(memory_image image, bit [31:0] meta_base, bit [31:0] clear_color, bit revision_b);
      view.resync(image, meta_base, clear_color, revision_b);
      barrier();
    endfunction

    function void minimum_base_change(longint started, bit value);
      change_start.push_back(started);
      change_end.push_back(cycle);
      change_value.push_back(value);
    endfunction

    // rst_n clears the bit
    function void minimum_base_reset();
      change_start.delete();
      change_end.delete();
      change_value.delete();
      minimum_base_before = 1'b0;
    endfunction

    function bit minimum_base_at(longint when);
      bit value;
      value = minimum_base_before;
      foreach (change_end[index]) begin
        if (change_end[index] < when) begin
          value = change_value[index];
        end
      end
      return value;
    endfunction

    // A block's last write took the setting of a cycle after its last store
    // and before its sector-0 beat, so a change in that span allows either.
    function bit either_format(bit [32:0] block_address, longint written);
      longint stored;
      stored = stored_at.exists(block_address) ? stored_at[block_address] : 0;
      foreach (change_start[index]) begin
        if (change_start[index] <= written && change_end[index] >= stored) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // the outcome of requests that met on one word, once the test knows it
    function void settle(bit [35:0] address, word_t value);
      word_state state;
      view.set_word(address, value);
      state = new(value, 16'hFFFF);
      words[address] = state;
    endfunction

    // a new version of the word, which is ambiguous when another core's
    // store to it may not have been served yet
    function void add_version(int core, int order, bit [35:0] address, bit [15:0] mask, word_t data);
      word_state state;
      version_t last;
      int slice;
      slice = int'(slice_of_word(address));
      state = word(address);
      last = state.versions[$];
      if (last.core >= 0 && last.core != core && !known_served(last.core, slice, last.order)) begin
        state.ambiguous = 1'b1;
      end
      state.versions.push_back('{value: merge_bytes(last.value, mask, data), defined: last.defined | mask,
                                 core: core, order: order});

      // An empty mask changes nothing, so it gives the flush no reason to
      // write the block.
      if (mask != 16'h0000) begin
        stored_blocks[block_of_word(address)] = 1'b1;
        stored_at[block_of_word(address)] = cycle;
        changed_blocks[block_of_word(address)] = 1'b1;
      end
    endfunction

    function void accept(int core, request_t request, bit [5:0] tag);
      accepted_requests++;
      accepted_at[core][request.order] = cycle;
      case (request.op)
        OP_STORE: begin
          add_version(core, request.order, request.address, request.mask, request.data);
          view.store(request.address, request.mask, request.data);
          if (rate_window) begin
            if (rate_count == 0) begin
              rate_first = cycle;
            end
            rate_count++;
            rate_last = cycle;
          end
        end
        OP_CLEAR: begin
          bit [29:0] tile;
          tile = tile_of_word(request.address);
          for (int index = 0; index < 64; index++) begin
            add_version(core, request.order, {tile, 6'(index)}, 16'hFFFF, {4{view.clear_color}});
          end
          view.clear(tile);
        end
        OP_LOAD: begin
          word_state state;
          load_t load;
          int slice;
          if (pending_valid[core][tag]) begin
            fail($sformatf("core %0d reuses tag %0d, a bench fault", core, tag));
          end
          slice = int'(slice_of_word(request.address));
          state = word(request.address);
          load.address = request.address;
          load.order = request.order;
          load.accepted = cycle;
          load.check = request.check;
          load.low = state.floor[core];
          for (int index = state.versions.size() - 1; index > load.low; index--) begin
            if (state.versions[index].core == core ||
                known_served(state.versions[index].core, slice, state.versions[index].order)) begin
              load.low = index;
              break;
            end
          end
          pending[core][tag] = load;
          pending_valid[core][tag] = 1'b1;
          outstanding[core]++;
        end
        default: begin
        end
      endcase
    endfunction

    function void respond(int core, bit [5:0] tag, logic [127:0] data);
      load_t load;
      int slice;
      if (!pending_valid[core][tag]) begin
        fail($sformatf("core %0d gets a response with tag %0d, which no load holds", core, tag));
        return;
      end
      load = pending[core][tag];
      pending_valid[core][tag] = 1'b0;
      outstanding[core]--;
      results[core][load.order] = data;
      answered_at[core][load.order] = cycle;
      slice = int'(slice_of_word(load.address));
      if (load.order > served[core][slice]) begin
        served[core][slice] = load.order;
      end
      if (load.order < latest_response[core]) begin
        out_of_order++;
      end else begin
        latest_response[core] = load.order;
      end
      if (latency_window) begin
        latency_count++;
        if (cycle - load.accepted > latency_largest) begin
          latency_largest = cycle - load.accepted;
        end
      end
      if ($isunknown(data)) begin
        fail($sformatf("core %0d load of %h (tag %0d) returns unknown bits %h", core, load.address, tag, data));
        return;
      end
      if (load.check) begin
        judge(core, load, data);
      end
    endfunction

    function void judge(int core, load_t load, logic [127:0] data);
      word_state state;
      int high;
      int matched;
      state = word(load.address);
      if (state.ambiguous) begin
        loads_unchecked++;
        return;
      end
      high = state.versions.size() - 1;
      for (int index = load.low + 1; index <= high; index++) begin
        if (state.versions[index].core == core && state.versions[index].order > load.order) begin
          high = index - 1;
          break;
        end
      end
      matched = -1;
      for (int index = load.low; index <= high; index++) begin
        if (same_bytes(state.versions[index].value, data, state.versions[index].defined)) begin
          matched = index;
          break;
        end
      end
      if (matched < 0) begin
        version_t newest;
        newest = state.versions[high];
        if (load.low == high) begin
          fail($sformatf("core %0d load of %h (order %0d) returns %h, expected %h (bytes %h)", core,
                         load.address, load.order, data, newest.value, newest.defined));
        end else begin
          fail($sformatf("core %0d load of %h (order %0d) returns %h, none of the %0d allowed values, newest %h", core,
                         load.address, load.order, data, high - load.low + 1, newest.value));
        end
        return;
      end
      if (state.versions[matched].defined == 16'h0000) begin
        loads_unchecked++;
      end else begin
        loads_checked++;
      end
      if (matched > state.floor[core]) begin
        state.floor[core] = matched;
      end
    endfunction

    function void core_reset();
      for (int core = 0; core < 4; core++) begin
        outstanding[core] = 0;
        latest_response[core] = -1;
        for (int tag = 0; tag < 64; tag++) begin
          pending_valid[core][tag] = 1'b0;
        end
      end
    endfunction

    function int outstanding_loads();
      return outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
    endfunction

    function void start_rate();
      rate_window = 1'b1;
      rate_count = 0;
      rate_first = 0;
      rate_last = 0;
    endfunction

    function real stop_rate();
      rate_window = 1'b0;
      if (rate_count < 2 || rate_last == rate_first) begin
        fail($sformatf("store-rate window holds %0d stores", rate_count));
        return 0.0;
      end
      return real'(rate_count - 1) / real'(rate_last - rate_first);
    endfunction

    function void start_latency();
      latency_window = 1'b1;
      latency_count = 0;
      latency_largest = 0;
    endfunction

    function bit same_encoding(memory_image image, bit [32:0] block_address, bit [3:0] code, encoding_t encoding);
      block_t stored;
      int sector_count;
      stored = image.read_block(block_address);
      sector_count = encoding.code == CODE_RAW ? 4 : int'(encoding.code);
      if (code != encoding.code) begin
        return 1'b0;
      end
      for (int sector = 0; sector < sector_count; sector++) begin
        if (stored[256 * sector +: 256] != encoding.stream[256 * sector +: 256]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Compares the decoded image with the model, and every block written
    // since the last barrier with the model's own encoding of it.
    function void check_image(memory_image image, int written [bit [32:0]], longint written_at [bit [32:0]],
                              bit [31:0] meta_base, bit revision_b);
      bit [29:0] tiles [$];
      int blocks;
      int exact;
      foreach (view.touched[tile]) begin
        tiles.push_back(tile);
      end
      foreach (checked_tiles[tile]) begin
        if (!view.touched.exists(tile)) begin
          tiles.push_back(tile);
        end
      end
      foreach (words[address]) begin
        if (words[address].ambiguous) begin
          fail($sformatf("word %h was stored by two cores and the test never settled it", address));
        end
      end
      foreach (written[block_address]) begin
        if (!stored_blocks.exists(block_address)) begin
          fail($sformatf("block %h is written to the L2 though nothing stored to it", block_address));
        end
      end

      blocks = 0;
      exact = 0;
      with_minimum.delete();
      across_change.delete();
      other_setting.delete();
      foreach (tiles[index]) begin
        for (int block = 0; block < 8; block++) begin
          bit [32:0] block_address;
          decoded_t decoded;
          block_t expected;
          bit complete;
          bit [3:0] code;
          block_address = block_in_tile(tiles[index], block);
          decoded = decode_from_image(image, meta_base, view.clear_color, revision_b, block_address);
          code = code_in_image(image, meta_base, block_address);
          complete = 1'b1;
          blocks++;
          for (int word_index = 0; word_index < 8; word_index++) begin
            bit [35:0] word_address;
            bit [15:0] defined;
            word_t value;
            word_address = {block_address, 3'(word_index)};
            defined = view.defined_bytes(word_address);
            value = view.read(word_address);
            expected[128 * word_index +: 128] = value;
            if (defined != 16'hFFFF) begin
              complete = 1'b0;
            end
            if (defined != 16'h0000 && !decoded.valid) begin
              fail($sformatf("block %h holds an undecodable header under code %0d", block_address, code));
              break;
            end
            if (!same_bytes(value, decoded.block[128 * word_index +: 128], defined)) begin
              fail($sformatf("image word %h is %h, expected %h (bytes %h, code %0d)", word_address,
                             decoded.block[128 * word_index +: 128], value, defined, code));
            end
          end
          if (written.exists(block_address)) begin
            if (code != CODE_FAST_CLEAR && code != CODE_RAW && code > 4'd4) begin
              fail($sformatf("block %h is written with the reserved code %0d", block_address, code));
            end
            if (code != CODE_FAST_CLEAR && complete) begin
              encoding_t encoding;
              int sector_count;
              block_t stored;
              longint written_cycle;
              bit setting;
              written_cycle = written_at.exists(block_address) ? written_at[block_address] : cycle;
              setting = revision_b && minimum_base_at(written_cycle);
              encoding = codec::encode_block(expected, setting);
              if (setting) begin
                with_minimum.push_back(block_address);
              end
              if (revision_b && either_format(block_address, written_cycle)) begin
                across_change.push_back(block_address);
              end
              if (revision_b && either_format(block_address, written_cycle) &&
                  !same_encoding(image, block_address, code, encoding)) begin
                encoding_t other;
                other = codec::encode_block(expected, !setting);
                if (same_encoding(image, block_address, code, other)) begin
                  encoding = other;
                  other_setting.push_back(block_address);
                end
              end
              sector_count = encoding.code == CODE_RAW ? 4 : int'(encoding.code);
              stored = image.read_block(block_address);
              exact++;
              if (code != encoding.code) begin
                fail($sformatf("block %h is written with code %0d, the encoder gives %0d", block_address, code,
                               encoding.code));
              end else if (written[block_address] != sector_count) begin
                fail($sformatf("block %h is written up to sector %0d, its code %0d needs %0d", block_address,
                               written[block_address] - 1, code, sector_count));
              end else begin
                for (int sector = 0; sector < sector_count; sector++) begin
                  if (stored[256 * sector +: 256] != encoding.stream[256 * sector +: 256]) begin
                    fail($sformatf("block %h sector %0d is %h, the encoder gives %h", block_address, sector,
                                   stored[256 * sector +: 256], encoding.stream[256 * sector +: 256]));
                  end
                end
              end
            end
          end
        end
      end
      $display("image check: %0d blocks decoded, %0d written blocks matched bit for bit", blocks, exact);
      if (with_minimum.size() > 0 || across_change.size() > 0) begin
        $display("image check: %0d with MIN_BASE set, %0d across a change of it, %0d of those in the other format",
                 with_minimum.size(), across_change.size(), other_setting.size());
      end
    endfunction
  endclass

  scoreboard board;

  // requests for the core ports and the data that they carry

  class traffic_source;
    random_source source;
    bit revision_b;

    function new(random_source shared, bit revision);
      source = shared;
      revision_b = revision;
    endfunction

    function int send(int core, bit [1:0] op, bit [35:0] address, bit [15:0] mask, word_t data, bit check);
      request_t request;
      request.op = op;
      request.address = address;
      request.mask = mask;
      request.data = data;
      request.check = check;
      request.order = next_order[core];
      next_order[core]++;
      requests[core].push_back(request);
      return request.order;
    endfunction

    function int load(int core, bit [35:0] address);
      return send(core, OP_LOAD, address, '0, '0, 1'b1);
    endfunction

    // a load whose value the test judges itself
    function int probe(int core, bit [35:0] address);
      return send(core, OP_LOAD, address, '0, '0, 1'b0);
    endfunction

    function int store(int core, bit [35:0] address, bit [15:0] mask, word_t data);
      return send(core, OP_STORE, address, mask, data, 1'b0);
    endfunction

    function int clear(int core, bit [29:0] tile);
      return send(core, OP_CLEAR, {tile, 6'(source.below(64))}, source.next()[15:0], source.word(), 1'b0);
    endfunction

    function void store_block(int core, bit [32:0] block_address, block_t data);
      for (int word = 0; word < 8; word++) begin
        void'(store(core, {block_address, 3'(word)}, 16'hFFFF, data[128 * word +: 128]));
      end
    endfunction

    function bit [15:0] random_mask();
      case (source.below(8))
        0, 1: return 16'hFFFF;
        2: return 16'h0000;
        3: return 16'h000F << (4 * source.below(4));
        default: return source.next()[15:0];
      endcase
    endfunction

    // A tile's stores take pixels near one colour, with a spread of 0 to 8
    // bits that the tile's number sets, so that its blocks encode to every
    // sector count.
    function word_t themed_word(bit [29:0] tile);
      word_t value;
      bit [31:0] centre;
      int spread;
      centre = 32'(tile) * 32'h9E37_79B1;
      spread = int'(tile % 9);
      for (int pixel = 0; pixel < 4; pixel++) begin
        for (int channel = 0; channel < 4; channel++) begin
          value[32 * pixel + 8 * channel +: 8] = centre[8 * channel +: 8] + 8'(source.below(1 << spread));
        end
      end
      return value;
    endfunction

    // every channel 6 bits wide, 24 in all, so four sectors
    function block_t four_sector_block();
      block_t block;
      for (int channel = 0; channel < 4; channel++) begin
        bit [7:0] centre;
        centre = 8'(source.next());
        for (int pixel = 0; pixel < 32; pixel++) begin
          int offset;
          offset = pixel == 0 ? 0 : (pixel == 1 ? -32 : source.between(-32, 31));
          block[8 * (4 * pixel + channel) +: 8] = centre + 8'(offset);
        end
      end
      return block;
    endfunction

    // Every channel is 7 bits wide from pixel 0 and 6 from its minimum, so
    // the block takes four sectors under either setting of MIN_BASE. Pixel
    // 0 lies 40 to 232, so that no value wraps and the minimum is pixel 1.
    function block_t narrowed_four_sector_block();
      block_t block;
      for (int channel = 0; channel < 4; channel++) begin
        bit [7:0] centre;
        centre = 8'(source.between(40, 232));
        for (int pixel = 0; pixel < 32; pixel++) begin
          int offset;
          offset = pixel == 0 ? 0 : (pixel == 1 ? -40 : (pixel == 2 ? 23 : source.between(-40, 23)));
          block[8 * (4 * pixel + channel) +: 8] = centre + 8'(offset);
        end
      end
      return block;
    endfunction

    // Pixel 0 is each channel's minimum, at most 128, and pixel 1 lies 127
    // above it, so every channel is 8 bits wide from pixel 0 and 7 from its
    // minimum. The block is raw in revision A's format and takes four
    // sectors in B's.
    function block_t raw_unless_minimum_block();
      block_t block;
      for (int channel = 0; channel < 4; channel++) begin
        bit [7:0] low;
        low = 8'(source.below(129));
        for (int pixel = 0; pixel < 32; pixel++) begin
          int offset;
          offset = pixel == 0 ? 0 : (pixel == 1 ? 127 : source.between(0, 127));
          block[8 * (4 * pixel + channel) +: 8] = low + 8'(offset);
        end
      end
      return block;
    endfunction

    // Pixels 1 and 2 take a channel's second and third value, every other
    // pixel its first, as in the model's own vectors.
    function block_t three_value_block(int values [12]);
      block_t block;
      for (int channel = 0; channel < 4; channel++) begin
        for (int pixel = 0; pixel < 32; pixel++) begin
          int index;
          index = pixel == 1 ? 1 : (pixel == 2 ? 2 : 0);
          block[8 * (4 * pixel + channel) +: 8] = 8'(values[3 * channel + index]);
        end
      end
      return block;
    endfunction

    // The encodings are held in variables: with the calls inside a do-while
    // condition, the simulator returned an all-zero block, which encodes to
    // one sector.
    function block_t raw_block();
      block_t block;
      encoding_t revision_a_encoding;
      encoding_t revision_b_encoding;
      forever begin
        for (int index = 0; index < 32; index++) begin
          block[32 * index +: 32] = source.next();
        end
        revision_a_encoding = codec::encode_block(block, 1'b0);
        revision_b_encoding = codec::encode_block(block, 1'b1);
        if (revision_a_encoding.code == CODE_RAW && revision_b_encoding.code == CODE_RAW) begin
          return block;
        end
      end
    endfunction

    // preloaded blocks in the L2, as an earlier frame would leave them
    function void preload_block(memory_image image, bit [31:0] meta_base, bit [32:0] block_address, int kind);
      block_t block;
      encoding_t encoding;
      block = source.random_block();
      case (kind)
        0: image.place_block(meta_base, block_address, CODE_FAST_CLEAR, '0);
        1: begin
          encoding = codec::encode_block(block, revision_b && block_address[0]);
          image.place_block(meta_base, block_address, encoding.code, encoding.stream);
        end
        2: image.place_block(meta_base, block_address, CODE_RAW, block);
        default: image.place_block(meta_base, block_address,
                                   4'(source.chance(50) ? source.between(5, 7) : source.between(9, 15)), block);
      endcase
    endfunction

    function void preload_tile(memory_image image, bit [31:0] meta_base, bit [29:0] tile);
      for (int block = 0; block < 8; block++) begin
        int draw;
        draw = source.below(10);
        preload_block(image, meta_base, block_in_tile(tile, block),
                      draw < 1 ? 0 : (draw < 7 ? 1 : (draw < 9 ? 2 : 3)));
      end
      board.checked_tiles[tile] = 1'b1;
    endfunction
  endclass

endpackage
