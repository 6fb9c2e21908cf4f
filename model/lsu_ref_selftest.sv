module lsu_ref_selftest;

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_ref_pkg::*;

  int passed;
  int failed;

  function automatic void judge(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("selftest mismatch: %s", what);
    end
  endfunction

  // pixels 1 and 2 take the second and third values, every other pixel the first
  function automatic block_t three_value_block(int values [12]);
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

  function automatic void check_vector(string line);
    string kind;
    string mode;
    int values [12];
    int width [4];
    int base_select;
    int code;
    bit [127:0] layout;
    int fields;
    block_t block;
    encoding_t encoding;
    decoded_t decoded;

    layout = '0;
    if (line.substr(0, 0) == "L") begin
      fields = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %d %h", kind, mode,
                       values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                       values[8], values[9], values[10], values[11], width[0], width[1], width[2], width[3],
                       base_select, code, layout);
      judge(fields == 21, $sformatf("%s: unreadable line", line));
    end else begin
      fields = $sscanf(line, "%s %s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %d", kind, mode,
                       values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                       values[8], values[9], values[10], values[11], width[0], width[1], width[2], width[3],
                       base_select, code);
      judge(fields == 20, $sformatf("%s: unreadable line", line));
    end
    block = three_value_block(values);
    encoding = codec::encode_block(block, mode == "B");
    for (int channel = 0; channel < 4; channel++) begin
      judge(int'(encoding.width[channel]) == width[channel],
            $sformatf("%s: width %0d of channel %0d, expected %0d", line, encoding.width[channel], channel,
                      width[channel]));
    end
    judge(int'(encoding.base_select) == base_select,
          $sformatf("%s: base select %h", line, encoding.base_select));
    judge(int'(encoding.code) == code, $sformatf("%s: code %0d", line, encoding.code));
    if (kind == "L") begin
      judge(encoding.stream[127:0] == layout, $sformatf("%s: stream %h", line, encoding.stream[127:0]));
    end
    decoded = codec::decode_block(encoding.code, encoding.stream, 32'h0, mode == "B");
    judge(decoded.valid && decoded.block == block, $sformatf("%s: decode differs", line));
  endfunction

  function automatic void check_metadata(string line);
    string kind;
    bit [31:0] meta_base;
    bit [26:0] tag;
    int slice;
    bit [39:0] address;
    judge($sscanf(line, "%s %h %h %d %h", kind, meta_base, tag, slice, address) == 5,
          $sformatf("%s: unreadable line", line));
    judge(metadata_address(meta_base, tag, 3'(slice)) == address,
          $sformatf("%s: address %h", line, metadata_address(meta_base, tag, 3'(slice))));
  endfunction

  function automatic void check_hash(string line);
    string kind;
    bit [39:0] address;
    int slice;
    judge($sscanf(line, "%s %h %d", kind, address, slice) == 3, $sformatf("%s: unreadable line", line));
    judge(int'(slice_of_byte(address)) == slice, $sformatf("%s: slice %0d", line, slice_of_byte(address)));
    judge(slice_of_word(address[39:4]) == slice_of_byte(address), $sformatf("%s: word slice", line));
    judge(slice_of_tile(address[39:10]) == slice_of_byte(address), $sformatf("%s: tile slice", line));
    judge(tile_from_tag(tag_of_tile(address[39:10]), slice_of_byte(address)) == address[39:10],
          $sformatf("%s: tile from tag", line));
  endfunction

  // round trips of random blocks in both revisions
  function automatic void check_random(int count);
    random_source source;
    source = new(64'd2024);
    for (int index = 0; index < count; index++) begin
      block_t block;
      encoding_t first_base;
      encoding_t minimum_base;
      decoded_t decoded;
      int sectors;
      block = source.random_block();
      first_base = codec::encode_block(block, 1'b0);
      minimum_base = codec::encode_block(block, 1'b1);
      judge(first_base.base_select == 4'b0000, "revision A sets a base select bit");
      for (int channel = 0; channel < 4; channel++) begin
        judge(minimum_base.width[channel] <= first_base.width[channel], "revision B widens a channel");
        judge(minimum_base.base_select[channel] == (minimum_base.width[channel] < first_base.width[channel]),
              "base select without a narrower width");
      end
      if (minimum_base.base_select == 4'b0000) begin
        judge(minimum_base == first_base, "revision B differs without a base select bit");
      end
      for (int revision = 0; revision < 2; revision++) begin
        encoding_t encoding;
        encoding = revision == 0 ? first_base : minimum_base;
        decoded = codec::decode_block(encoding.code, encoding.stream, 32'h0, revision == 1);
        judge(decoded.valid && decoded.block == block, $sformatf("round trip %0d revision %0d", index, revision));
        if (encoding.code == CODE_RAW) begin
          judge(encoding.width_sum >= 31, "raw below a width sum of 31");
        end else begin
          sectors = sectors_for(int'(encoding.width_sum));
          judge(int'(encoding.code) == sectors, "code is not the sector count");
          judge(encoding.stream[63:52] == 12'h000, "reserved header bits set");
          judge((encoding.stream >> (64 + 32 * int'(encoding.width_sum))) == '0, "bits past the last plane");
        end
      end
    end
  endfunction

  initial begin
    string path;
    string line;
    int file;
    int lines;

    path = "tests/cases/lsu_ref_vectors.txt";
    void'($value$plusargs("vectors=%s", path));
    file = $fopen(path, "r");
    judge(file != 0, $sformatf("cannot open %s", path));
    lines = 0;
    while (file != 0 && $fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      lines++;
      case (line.substr(0, 0))
        "E", "L": check_vector(line);
        "M": check_metadata(line);
        "H": check_hash(line);
        default: judge(1'b0, $sformatf("unknown line %s", line));
      endcase
    end
    if (file != 0) begin
      $fclose(file);
    end
    judge(lines > 0, "no vectors read");
    check_random(400);

    $display("selftest: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reference model self-test failed");
    end
    $finish;
  end

endmodule
