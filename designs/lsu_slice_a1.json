{
  "top": "lsu_slice",
  "files": [
    "build/a1/rtl/common/lsu_pkg.sv",
    "build/a1/rtl/common/clock_gate.sv",
    "build/a1/rtl/common/skid_buffer.sv",
    "build/a1/rtl/common/sync_2ff.sv",
    "build/a1/rtl/common/reset_sync.sv",
    "build/a1/rtl/slice/tile_bank.sv",
    "build/a1/rtl/slice/meta_ram.sv",
    "build/a1/rtl/slice/response_queue.sv",
    "build/a1/rtl/slice/write_table.sv",
    "build/a1/rtl/slice/slice_regs.sv",
    "build/a1/rtl/slice/slice_lookup.sv",
    "build/a1/rtl/slice/store_merge.sv",
    "build/a1/rtl/slice/encode_reader.sv",
    "build/a1/rtl/slice/refill_sequencer.sv",
    "build/a1/rtl/slice/delta_encoder.sv",
    "build/a1/rtl/slice/block_packer.sv",
    "build/a1/rtl/slice/delta_decoder.sv",
    "build/a1/rtl/slice/block_unpacker.sv",
    "build/a1/rtl/slice/meta_cache.sv",
    "build/a1/rtl/slice/lsu_slice.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "veldt_lsu_tb",
    "files": [
      "build/a1/rtl/top/round_robin.sv",
      "build/a1/rtl/top/core_ingress.sv",
      "build/a1/rtl/top/req_column.sv",
      "build/a1/rtl/top/rsp_column.sv",
      "build/a1/rtl/top/rsp_egress.sv",
      "build/a1/rtl/top/l2_channel.sv",
      "build/a1/rtl/top/l2_arbiter.sv",
      "build/a1/rtl/top/reg_port.sv",
      "build/a1/rtl/top/veldt_lsu.sv",
      "model/lsu_ref_pkg.sv",
      "tb/lsu_bench_pkg.sv",
      "tb/l2_model.sv",
      "tb/core_port.sv",
      "tb/register_master.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/icg_model.sv",
      "tb/veldt_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ordering",
      "+test=tiles",
      "+test=registers",
      "+test=codec",
      "+test=core_reset",
      "+test=register_reset",
      "+test=fast_clear",
      "+test=counterexamples",
      "+test=waiting_head"
    ],
    "instance": "dut.u_slice0"
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lsu_slice.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/lsu_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
