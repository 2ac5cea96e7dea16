{
  "top": "saltpan_vrc",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/ahb_regs_fabric.sv",
    "build/eco/src/rtl/ahb_regs_core.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/pos_weight_gen.sv",
    "build/eco/src/rtl/vox_ingress.sv",
    "build/eco/src/rtl/stage_control.sv",
    "build/eco/src/rtl/lane_conv.sv",
    "build/eco/src/rtl/lane_comp.sv",
    "build/eco/src/rtl/slice_channel.sv",
    "build/eco/src/rtl/accum_channel.sv",
    "build/eco/src/rtl/pixel_out.sv",
    "build/eco/src/rtl/saltpan_vrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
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
      "build/eco/src/tb/saltpan_ahb_checker.sv",
      "build/eco/src/tb/saltpan_stream_checker.sv",
      "build/eco/src/tb/saltpan_vrc_tb.sv"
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
