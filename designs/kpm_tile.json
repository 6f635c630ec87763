{
  "top": "kpm_tile",
  "files": [
    "rtl/kpm_pkg.sv",
    "rtl/kpm_exp_table.sv",
    "rtl/kpm_icg.sv",
    "rtl/kpm_lane.sv",
    "rtl/kpm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kpm_tile_tb",
    "files": [
      "tb/kpm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=saturation"
    ]
  },
  "spec": "doc/tile.rst",
  "model": "model/kpm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/kpm_tile/config.mk",
    "sdc": [
      "constraints/kpm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}