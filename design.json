{
  "top": "crocodile_dmx",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.98, "target_ns": 0.98},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 0.98},
  "lineage": {"kind": "own", "documents": []}
}
