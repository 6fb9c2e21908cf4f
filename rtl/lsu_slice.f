rtl/common/lsu_pkg.sv
rtl/common/clock_gate.sv
rtl/common/skid_buffer.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/slice/tile_bank.sv
rtl/slice/meta_ram.sv
rtl/slice/response_queue.sv
rtl/slice/write_table.sv
rtl/slice/slice_regs.sv
rtl/slice/slice_lookup.sv
rtl/slice/store_merge.sv
rtl/slice/encode_reader.sv
rtl/slice/refill_sequencer.sv
rtl/slice/delta_encoder.sv
rtl/slice/block_packer.sv
rtl/slice/delta_decoder.sv
rtl/slice/block_unpacker.sv
rtl/slice/meta_cache.sv
rtl/slice/lsu_slice.sv
