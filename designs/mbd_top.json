{
  "top": "mbd_top",
  "files": [
    "rtl/part/mbd_pkg.sv",
    "rtl/part/mbd_hash_pkg.sv",
    "rtl/common/mbd_clock_gate.sv",
    "rtl/common/mbd_clock_mux.sv",
    "rtl/common/mbd_sync2.sv",
    "rtl/common/mbd_reset_sync.sv",
    "rtl/common/mbd_ram_ring.sv",
    "rtl/common/mbd_ram_sketch.sv",
    "rtl/part/mbd_ingress.sv",
    "rtl/part/mbd_hash.sv",
    "rtl/part/mbd_sketch.sv",
    "rtl/part/mbd_table.sv",
    "rtl/part/mbd_window.sv",
    "rtl/part/mbd_record.sv",
    "rtl/part/mbd_part_regs.sv",
    "rtl/part/mbd_part.sv",
    "rtl/top/mbd_apb.sv",
    "rtl/top/mbd_cfg_cdc.sv",
    "rtl/top/mbd_cfg_fabric.sv",
    "rtl/top/mbd_tod.sv",
    "rtl/top/mbd_merge.sv",
    "rtl/top/mbd_test.sv",
    "rtl/top/mbd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbd_top_tb",
    "files": [
      "model/mbd_model_pkg.sv",
      "tb/mbd_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=config",
      "+test=merge",
      "+test=capture",
      "+test=shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbd_model_pkg.sv",
  "macros": [
    "mbd_part",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
