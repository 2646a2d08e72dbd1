{
  "top": "puffbird_cpe",
  "files": [
    "rtl/puffbird_pkg.sv",
    "rtl/aging.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_core.sv",
    "rtl/config_seg.sv",
    "rtl/context_bank.sv",
    "rtl/core.sv",
    "rtl/egress.sv",
    "rtl/filter.sv",
    "rtl/ingress.sv",
    "rtl/occ.sv",
    "rtl/pairing.sv",
    "rtl/pairing_bank.sv",
    "rtl/predictor.sv",
    "rtl/puffbird_cpe.sv",
    "rtl/record_fifo.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/segment.sv",
    "rtl/splitter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/straddle.sv",
    "rtl/stream_context.sv",
    "rtl/sync.sv",
    "rtl/tracker.sv",
    "rtl/verifier.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "seg_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "shift_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "seg_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puffbird_tb",
    "files": [
      "tb/puffbird_model.sv",
      "tb/puffbird_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=hunt",
      "+test=pairing",
      "+test=overflow",
      "+test=straddle",
      "+test=aging",
      "+test=seg_reset",
      "+test=core_reset",
      "+test=config",
      "+test=egress",
   "+test=hunt_idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/puffbird_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
