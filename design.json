{
  "top": "saltpan_vrc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/saltpan_model.c",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "slice_throughput_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
