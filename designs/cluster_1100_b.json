{
  "top": "link_cluster",
  "files": [
    "build/grade_1100_b/rtl/link_pkg.sv",
    "build/grade_1100_b/rtl/sync_2ff.sv",
    "build/grade_1100_b/rtl/reset_sync.sv",
    "build/grade_1100_b/rtl/tmr_tick.sv",
    "build/grade_1100_b/rtl/clk_gate.sv",
    "build/grade_1100_b/rtl/sram_sp_256x128.sv",
    "build/grade_1100_b/rtl/rx_split.sv",
    "build/grade_1100_b/rtl/rx_descramble.sv",
    "build/grade_1100_b/rtl/rx_crc.sv",
    "build/grade_1100_b/rtl/tx_crc.sv",
    "build/grade_1100_b/rtl/tx_scramble.sv",
    "build/grade_1100_b/rtl/credit_check.sv",
    "build/grade_1100_b/rtl/tx_pack.sv",
    "build/grade_1100_b/rtl/conn_unit.sv",
    "build/grade_1100_b/rtl/rate_match.sv",
    "build/grade_1100_b/rtl/tile_regs.sv",
    "build/grade_1100_b/rtl/link_tile.sv",
    "build/grade_1100_b/rtl/conn_arbiter.sv",
    "build/grade_1100_b/rtl/cfg_decoder.sv",
    "build/grade_1100_b/rtl/cluster_regs.sv",
    "build/grade_1100_b/rtl/north_channel.sv",
    "build/grade_1100_b/rtl/link_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "tmr_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tmr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cluster_tb",
    "files": ["build/grade_1100_b/tb/models/fakeram_256x128.sv", "build/grade_1100_b/tb/cluster_tb.sv"],
    "inc": [],
    "data": ["build/grade_1100_b/tests/cases/cluster"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=arbiter",
      "+test=core_reset",
      "+test=timer_reset",
      "+test=idle",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +rate=2",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade_1100_b/model/cluster_model.py",
  "macros": ["fakeram_256x128", "link_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster_1100.mk", "sdc": ["constraints/cluster_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
