{
  "top": "saltpan_vrc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x128.sv",
    "rtl/ahb_regs_fabric.sv",
    "rtl/ahb_regs_core.sv",
    "rtl/ahb_regs.sv",
    "rtl/pos_weight_gen.sv",
    "rtl/vox_ingress.sv",
    "rtl/stage_control.sv",
    "rtl/lane_conv.sv",
    "rtl/lane_comp.sv",
    "rtl/slice_channel.sv",
    "rtl/accum_channel.sv",
    "rtl/pixel_out.sv",
    "rtl/saltpan_vrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saltpan_vrc_tb",
    "files": [
      "tb/saltpan_ahb_checker.sv",
      "tb/saltpan_stream_checker.sv",
      "tb/saltpan_vrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=level0",
      "+test=level1",
      "+test=level2",
      "+test=level3",
      "+test=perspective",
      "+test=saturate",
      "+test=stalls +case=gaps +seed=1",
      "+test=stalls +case=mixed +seed=2",
      "+test=ahb",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/saltpan_model.c",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
