{
  "top": "lsu_slice",
  "files": [
    "rtl/common/lsu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/slice/tile_bank.sv",
    "rtl/slice/meta_ram.sv",
    "rtl/slice/response_queue.sv",
    "rtl/slice/write_table.sv",
    "rtl/slice/slice_regs.sv",
    "rtl/slice/slice_lookup.sv",
    "rtl/slice/store_merge.sv",
    "rtl/slice/encode_reader.sv",
    "rtl/slice/refill_sequencer.sv",
    "rtl/slice/delta_encoder.sv",
    "rtl/slice/block_packer.sv",
    "rtl/slice/delta_decoder.sv",
    "rtl/slice/block_unpacker.sv",
    "rtl/slice/meta_cache.sv",
    "rtl/slice/lsu_slice.sv"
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
      "rtl/top/round_robin.sv",
      "rtl/top/core_ingress.sv",
      "rtl/top/req_column.sv",
      "rtl/top/rsp_column.sv",
      "rtl/top/rsp_egress.sv",
      "rtl/top/l2_channel.sv",
      "rtl/top/l2_arbiter.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/veldt_lsu.sv",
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
