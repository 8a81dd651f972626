{
  "top": "rseq_top",
  "files": [
    "rtl/common/rseq_pkg.sv",
    "rtl/common/check_enable.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/regfile_32x46.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/context_store.sv",
    "rtl/slice/miss_status.sv",
    "rtl/slice/rseq_slice.sv",
    "rtl/slice/slot_pool.sv",
    "rtl/slice/tag_lookup.sv",
    "rtl/slice/window_check.sv",
    "rtl/slice/window_update.sv",
    "rtl/slice/write_combine_buffer.sv",
    "rtl/top/context_fetch.sv",
    "rtl/top/csr_bridge.sv",
    "rtl/top/csr_regs.sv",
    "rtl/top/early_header_buffer.sv",
    "rtl/top/gather_fifo.sv",
    "rtl/top/header_ingress.sv",
    "rtl/top/inflight_table.sv",
    "rtl/top/key_hash.sv",
    "rtl/top/lowest_one.sv",
    "rtl/top/reset_synchronizer.sv",
    "rtl/top/result_merge.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/rseq_top.sv",
    "rtl/top/slice_dispatch.sv",
    "rtl/top/victim_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rseq_tb",
    "files": [
      "tb/rseq_tb_pkg.sv",
      "tb/rseq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=cases",
      "+test=resets",
      "+test=axi",
      "+test=flush",
      "+test=limits",
      "+test=replay",
      "+test=csr",
      "+test=window",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rseq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "rseq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rseq_top/config.mk",
    "sdc": [
      "constraints/rseq_top.sdc",
      "constraints/rseq_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
