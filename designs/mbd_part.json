{
  "top": "mbd_part",
  "files": [
    "rtl/part/mbd_pkg.sv",
    "rtl/part/mbd_hash_pkg.sv",
    "rtl/common/mbd_clock_gate.sv",
    "rtl/common/mbd_clock_mux.sv",
    "rtl/common/mbd_ram_ring.sv",
    "rtl/common/mbd_ram_sketch.sv",
    "rtl/common/mbd_reset_sync.sv",
    "rtl/common/mbd_sync2.sv",
    "rtl/part/mbd_hash.sv",
    "rtl/part/mbd_ingress.sv",
    "rtl/part/mbd_part.sv",
    "rtl/part/mbd_part_regs.sv",
    "rtl/part/mbd_record.sv",
    "rtl/part/mbd_sketch.sv",
    "rtl/part/mbd_table.sv",
    "rtl/part/mbd_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mbd_part_tb",
    "files": [
      "model/mbd_model_pkg.sv",
      "tb/mbd_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset +seed=1",
      "+test=interleave +seed=1",
      "+test=rollover +seed=1",
      "+test=incast +seed=1",
      "+test=ports +seed=1",
      "+test=evict +seed=1",
      "+test=held +seed=1",
      "+test=long +seed=1",
      "+test=todstep +seed=1",
      "+test=cfgtiming +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbd_model_pkg.sv",
  "macros": [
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
