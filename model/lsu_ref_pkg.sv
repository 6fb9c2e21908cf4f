package lsu_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [1023:0] block_t;
  typedef bit [255:0] sector_t;
  typedef bit [127:0] word_t;

  localparam bit [3:0] CODE_FAST_CLEAR = 4'd0;
  localparam bit [3:0] CODE_RAW = 4'd8;

  localparam bit [7:0] REGISTER_CTRL = 8'h00;
  localparam bit [7:0] REGISTER_STATUS = 8'h04;
  localparam bit [7:0] REGISTER_CLEAR_COLOR = 8'h08;
  localparam bit [7:0] REGISTER_META_BASE = 8'h0C;

  localparam bit [1:0] OP_LOAD = 2'd0;
  localparam bit [1:0] OP_STORE = 2'd1;
  localparam bit [1:0] OP_CLEAR = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  typedef struct packed {
    bit [3:0] code;
    bit [3:0][3:0] width;
    bit [3:0] base_select;
    bit [31:0] base;
    bit [7:0] width_sum;
    block_t stream;
  } encoding_t;

  typedef struct packed {
    bit valid;
    block_t block;
  } decoded_t;

  // address map

  function automatic bit [2:0] slice_of_byte(bit [39:0] address);
    return address[12:10] ^ address[15:13];
  endfunction

  function automatic bit [2:0] slice_of_word(bit [35:0] word_address);
    return word_address[8:6] ^ word_address[11:9];
  endfunction

  function automatic bit [29:0] tile_of_word(bit [35:0] word_address);
    return word_address[35:6];
  endfunction

  function automatic bit [32:0] block_of_word(bit [35:0] word_address);
    return word_address[35:3];
  endfunction

  function automatic bit [26:0] tag_of_tile(bit [29:0] tile);
    return tile[29:3];
  endfunction

  function automatic bit [2:0] slice_of_tile(bit [29:0] tile);
    return tile[2:0] ^ tile[5:3];
  endfunction

  function automatic bit [29:0] tile_from_tag(bit [26:0] tag, bit [2:0] slice);
    return {tag, slice ^ tag[2:0]};
  endfunction

  function automatic bit [35:0] word_in_tile(bit [29:0] tile, int block, int word);
    return {tile, 3'(block), 3'(word)};
  endfunction

  function automatic bit [32:0] block_in_tile(bit [29:0] tile, int block);
    return {tile, 3'(block)};
  endfunction

  function automatic bit [34:0] sector_of_block(bit [32:0] block_address, int sector);
    return {block_address, 2'(sector)};
  endfunction

  // metadata

  function automatic bit [39:0] metadata_address(bit [31:0] meta_base, bit [26:0] tag, bit [2:0] slice);
    bit [39:0] offset;
    offset = 40'({tag[26:1], slice}) << 3;
    return {meta_base, 8'h00} + offset;
  endfunction

  function automatic bit [39:0] metadata_address_of_tile(bit [31:0] meta_base, bit [29:0] tile);
    return metadata_address(meta_base, tag_of_tile(tile), slice_of_tile(tile));
  endfunction

  function automatic bit [3:0] metadata_code(bit [63:0] metadata_word, bit tag_bit0, int block);
    return metadata_word[32 * tag_bit0 + 4 * block +: 4];
  endfunction

  // block format

  function automatic bit [7:0] channel_value(block_t block, int pixel, int channel);
    return block[8 * (4 * pixel + channel) +: 8];
  endfunction

  function automatic int signed_width(int difference);
    for (int width = 0; width < 8; width++) begin
      if (width == 0 && difference == 0) begin
        return 0;
      end
      if (width > 0 && difference >= -(1 << (width - 1)) && difference < (1 << (width - 1))) begin
        return width;
      end
    end
    return 8;
  endfunction

  function automatic int unsigned_width(int range);
    int width;
    width = 0;
    while ((range >> width) != 0) begin
      width++;
    end
    return width;
  endfunction

  function automatic int sectors_for(int width_sum);
    return (64 + 32 * width_sum + 255) / 256;
  endfunction

  // The codec sits in a class because a method is compiled once, where a
  // package function is copied, its loops unrolled, into every caller.
  class codec;

    static function encoding_t encode_block(block_t block, bit minimum_base);
      encoding_t result;
      int width_sum;
      int offset;
      result = '0;
      width_sum = 0;

      for (int channel = 0; channel < 4; channel++) begin
        bit [7:0] first;
        bit [7:0] low;
        bit [7:0] high;
        int first_width;
        int minimum_width;
        first = channel_value(block, 0, channel);
        low = 8'hFF;
        high = 8'h00;
        first_width = 0;
        for (int pixel = 0; pixel < 32; pixel++) begin
          bit [7:0] value;
          bit [7:0] delta;
          value = channel_value(block, pixel, channel);
          delta = value - first;
          if (signed_width(int'($signed(delta))) > first_width) begin
            first_width = signed_width(int'($signed(delta)));
          end
          if (value < low) begin
            low = value;
          end
          if (value > high) begin
            high = value;
          end
        end
        minimum_width = unsigned_width(int'(high) - int'(low));
        if (minimum_base && minimum_width < first_width) begin
          result.base_select[channel] = 1'b1;
          result.base[8 * channel +: 8] = low;
          result.width[channel] = 4'(minimum_width);
        end else begin
          result.base[8 * channel +: 8] = first;
          result.width[channel] = 4'(first_width);
        end
        width_sum += int'(result.width[channel]);
      end
      result.width_sum = 8'(width_sum);

      if (width_sum >= 31) begin
        result.code = CODE_RAW;
        result.stream = block;
        return result;
      end

      result.code = 4'(sectors_for(width_sum));
      result.stream[31:0] = result.base;
      for (int channel = 0; channel < 4; channel++) begin
        result.stream[32 + 4 * channel +: 4] = result.width[channel];
      end
      result.stream[51:48] = result.base_select;

      offset = 64;
      for (int channel = 0; channel < 4; channel++) begin
        int width;
        bit [7:0] base;
        width = int'(result.width[channel]);
        base = result.base[8 * channel +: 8];
        for (int pixel = 0; pixel < 32; pixel++) begin
          bit [7:0] field;
          field = channel_value(block, pixel, channel) - base;
          for (int bit_index = 0; bit_index < width; bit_index++) begin
            result.stream[offset + pixel * width + bit_index] = field[bit_index];
          end
        end
        offset += 32 * width;
      end
      return result;
    endfunction

    // A header that the encoder cannot produce (a width above 8, more sectors
    // than the code holds, or a base select bit in revision A) gives an
    // invalid result, whose bytes are not checked.
    static function decoded_t decode_block(bit [3:0] code, block_t stream, bit [31:0] clear_color,
                                           bit revision_b);
      decoded_t result;
      int width [4];
      int width_sum;
      int offset;
      bit [3:0] base_select;
      result = '0;
      result.valid = 1'b1;

      if (code == CODE_FAST_CLEAR) begin
        for (int pixel = 0; pixel < 32; pixel++) begin
          result.block[32 * pixel +: 32] = clear_color;
        end
        return result;
      end

      if (code > 4'd4) begin
        result.block = stream;
        return result;
      end

      width_sum = 0;
      for (int channel = 0; channel < 4; channel++) begin
        width[channel] = int'(stream[32 + 4 * channel +: 4]);
        if (width[channel] > 8) begin
          result.valid = 1'b0;
        end
        width_sum += width[channel];
      end
      base_select = stream[51:48];
      if (sectors_for(width_sum) > int'(code) || (!revision_b && base_select != 4'b0000)) begin
        result.valid = 1'b0;
      end
      if (!result.valid) begin
        return result;
      end

      offset = 64;
      for (int channel = 0; channel < 4; channel++) begin
        bit [7:0] base;
        base = stream[8 * channel +: 8];
        for (int pixel = 0; pixel < 32; pixel++) begin
          bit [7:0] field;
          field = 8'h00;
          for (int bit_index = 0; bit_index < width[channel]; bit_index++) begin
            field[bit_index] = stream[offset + pixel * width[channel] + bit_index];
          end
          if (!base_select[channel] && width[channel] > 0 && field[width[channel] - 1]) begin
            field = field | (8'hFF << width[channel]);
          end
          result.block[8 * (4 * pixel + channel) +: 8] = base + field;
        end
        offset += 32 * width[channel];
      end
      return result;
    endfunction
  endclass

  // sparse byte memory of the L2, one entry per written sector

  class memory_image;
    sector_t sectors [bit [34:0]];

    function sector_t read_sector(bit [34:0] address);
      if (sectors.exists(address)) begin
        return sectors[address];
      end
      return '0;
    endfunction

    function void write_sector(bit [34:0] address, sector_t data, bit [31:0] mask);
      sector_t merged;
      merged = read_sector(address);
      for (int byte_index = 0; byte_index < 32; byte_index++) begin
        if (mask[byte_index]) begin
          merged[8 * byte_index +: 8] = data[8 * byte_index +: 8];
        end
      end
      sectors[address] = merged;
    endfunction

    function block_t read_block(bit [32:0] block_address);
      block_t block;
      for (int sector = 0; sector < 4; sector++) begin
        block[256 * sector +: 256] = read_sector(sector_of_block(block_address, sector));
      end
      return block;
    endfunction

    function void write_block(bit [32:0] block_address, block_t stream, int sector_count);
      for (int sector = 0; sector < sector_count; sector++) begin
        write_sector(sector_of_block(block_address, sector), stream[256 * sector +: 256], '1);
      end
    endfunction

    function bit [63:0] read_metadata(bit [39:0] byte_address);
      sector_t sector;
      sector = read_sector(byte_address[39:5]);
      return sector[64 * byte_address[4:3] +: 64];
    endfunction

    function void write_metadata(bit [39:0] byte_address, bit [63:0] data, bit [7:0] byte_mask);
      sector_t sector;
      bit [31:0] mask;
      sector = '0;
      sector[64 * byte_address[4:3] +: 64] = data;
      mask = 32'(byte_mask) << (8 * byte_address[4:3]);
      write_sector(byte_address[39:5], sector, mask);
    endfunction

    // Writes a block at its home and its code into the tile's metadata, as
    // a flush would leave them.
    function void place_block(bit [31:0] meta_base, bit [32:0] block_address, bit [3:0] code, block_t stream);
      bit [29:0] tile;
      bit [39:0] address;
      bit [63:0] metadata_word;
      int sector_count;
      tile = block_address[32:3];
      address = metadata_address_of_tile(meta_base, tile);
      metadata_word = read_metadata(address);
      metadata_word[32 * tile[3] + 4 * block_address[2:0] +: 4] = code;
      write_metadata(address, metadata_word, 8'hFF);
      sector_count = code == CODE_FAST_CLEAR ? 0 : (code <= 4'd4 ? int'(code) : 4);
      write_block(block_address, stream, sector_count);
    endfunction

    function memory_image copy();
      memory_image duplicate;
      duplicate = new();
      duplicate.sectors = sectors;
      return duplicate;
    endfunction
  endclass

  function automatic bit [3:0] code_in_image(memory_image image, bit [31:0] meta_base, bit [32:0] block_address);
    bit [29:0] tile;
    bit [63:0] metadata_word;
    tile = block_address[32:3];
    metadata_word = image.read_metadata(metadata_address_of_tile(meta_base, tile));
    return metadata_code(metadata_word, tile[3], int'(block_address[2:0]));
  endfunction

  function automatic decoded_t decode_from_image(memory_image image, bit [31:0] meta_base, bit [31:0] clear_color,
                                                 bit revision_b, bit [32:0] block_address);
    return codec::decode_block(code_in_image(image, meta_base, block_address), image.read_block(block_address),
                               clear_color, revision_b);
  endfunction

  // expected contents of memory as the cores see it

  class core_view;
    memory_image snapshot;
    bit [31:0] meta_base;
    bit [31:0] clear_color;
    bit revision_b;
    word_t words [bit [35:0]];
    bit [15:0] defined [bit [35:0]];
    decoded_t blocks [bit [32:0]];
    bit touched [bit [29:0]];

    function new();
      snapshot = new();
    endfunction

    // Takes the image as the new starting point. Bytes that the image does
    // not define (an undecodable block) stay undefined until stored again.
    function void resync(memory_image image, bit [31:0] meta_base_value, bit [31:0] clear_color_value,
                         bit revision_b_value);
      snapshot = image.copy();
      meta_base = meta_base_value;
      clear_color = clear_color_value;
      revision_b = revision_b_value;
      words.delete();
      defined.delete();
      blocks.delete();
    endfunction

    function decoded_t snapshot_block(bit [32:0] block_address);
      if (!blocks.exists(block_address)) begin
        blocks[block_address] = decode_from_image(snapshot, meta_base, clear_color, revision_b, block_address);
      end
      return blocks[block_address];
    endfunction

    function word_t read(bit [35:0] word_address);
      decoded_t block;
      if (words.exists(word_address)) begin
        return words[word_address];
      end
      block = snapshot_block(block_of_word(word_address));
      return block.block[128 * word_address[2:0] +: 128];
    endfunction

    function bit [15:0] defined_bytes(bit [35:0] word_address);
      decoded_t block;
      if (defined.exists(word_address)) begin
        return defined[word_address];
      end
      block = snapshot_block(block_of_word(word_address));
      return block.valid ? 16'hFFFF : 16'h0000;
    endfunction

    function void store(bit [35:0] word_address, bit [15:0] mask, word_t data);
      word_t merged;
      bit [15:0] known;
      merged = read(word_address);
      known = defined_bytes(word_address);
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (mask[byte_index]) begin
          merged[8 * byte_index +: 8] = data[8 * byte_index +: 8];
        end
      end
      words[word_address] = merged;
      defined[word_address] = known | mask;
      touched[tile_of_word(word_address)] = 1'b1;
    endfunction

    function void set_word(bit [35:0] word_address, word_t data);
      words[word_address] = data;
      defined[word_address] = 16'hFFFF;
      touched[tile_of_word(word_address)] = 1'b1;
    endfunction

    function void clear(bit [29:0] tile);
      for (int word = 0; word < 64; word++) begin
        set_word({tile, 6'(word)}, {4{clear_color}});
      end
    endfunction

  endclass

  // xorshift generator, so that a seed gives the same traffic in every simulator

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function word_t word();
      return {next(), next(), next(), next()};
    endfunction

    // a block whose channels spread over a chosen number of bits
    function block_t spread_block(int spread [4]);
      block_t block;
      for (int channel = 0; channel < 4; channel++) begin
        bit [7:0] center;
        center = 8'(next());
        for (int pixel = 0; pixel < 32; pixel++) begin
          bit [7:0] offset;
          offset = spread[channel] >= 8 ? 8'(next()) : 8'(below(1 << spread[channel]));
          block[8 * (4 * pixel + channel) +: 8] = center + offset;
        end
      end
      return block;
    endfunction

    function block_t random_block();
      int spread [4];
      for (int channel = 0; channel < 4; channel++) begin
        spread[channel] = below(9);
      end
      return spread_block(spread);
    endfunction
  endclass


endpackage
