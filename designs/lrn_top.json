{
  "top": "lrn_top",
  "files": [
    "rtl/clk_gate.sv", "rtl/clk_inv.sv", "rtl/clk_sel.sv", "rtl/rst_sync.sv", "rtl/sync_2ff.sv",
    "rtl/tile_queue.sv", "rtl/tile_rotate.sv", "rtl/tile_align.sv", "rtl/lrn_tile.sv",
    "rtl/top_regs.sv", "rtl/top_column.sv", "rtl/top_scoreboard.sv", "rtl/top_lane_out.sv", "rtl/lrn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lrn_tb",
    "files": ["model/lrn_model.sv", "tb/lrn_traffic.sv", "tb/lrn_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=subword",
      "+test=stalls",
      "+test=errors",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=latency",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lrn_model.sv",
  "macros": ["lrn_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lrn_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
