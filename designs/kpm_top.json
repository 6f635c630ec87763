{
  "top": "kpm_top",
  "files": [
    "rtl/kpm_pkg.sv",
    "rtl/kpm_add_part.sv",
    "rtl/kpm_add_select.sv",
    "rtl/kpm_async_fifo.sv",
    "rtl/kpm_axis_in.sv",
    "rtl/kpm_axis_out.sv",
    "rtl/kpm_exp_table.sv",
    "rtl/kpm_feeder.sv",
    "rtl/kpm_gelu_table.sv",
    "rtl/kpm_icg.sv",
    "rtl/kpm_lane.sv",
    "rtl/kpm_match.sv",
    "rtl/kpm_match_cell.sv",
    "rtl/kpm_post.sv",
    "rtl/kpm_recip.sv",
    "rtl/kpm_reduce.sv",
    "rtl/kpm_requant.sv",
    "rtl/kpm_seq.sv",
    "rtl/kpm_seq_parser.sv",
    "rtl/kpm_seq_pass.sv",
    "rtl/kpm_seq_rom.sv",
    "rtl/kpm_sram.sv",
    "rtl/kpm_sync.sv",
    "rtl/kpm_tile.sv",
    "rtl/kpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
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
    "top": "kpm_top_tb",
    "files": [
      "tb/kpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 300,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=resets +reset=core +seed=1",
      "+test=resets +reset=fabric +seed=2",
      "+test=resets +reset=both +seed=3",
      "+test=weights +group=1 +seed=4",
      "+test=weights +group=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpm_model.py",
  "macros": [
    "fakeram7_256x256",
    "kpm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kpm_top/config.mk",
    "sdc": [
      "constraints/kpm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sort Faster With FPGAs",
      "A Fast Tagged Sorter Used in 100/10 Mbps Routers"
    ]
  }
}
