{
  "top": "link_cluster",
  "files": [
    "build/rev_b_status/rtl/link_pkg.sv",
    "build/rev_b_status/rtl/sync_2ff.sv",
    "build/rev_b_status/rtl/reset_sync.sv",
    "build/rev_b_status/rtl/tmr_tick.sv",
    "build/rev_b_status/rtl/clk_gate.sv",
    "build/rev_b_status/rtl/sram_sp_256x128.sv",
    "build/rev_b_status/rtl/rx_split.sv",
    "build/rev_b_status/rtl/rx_descramble.sv",
    "build/rev_b_status/rtl/rx_crc.sv",
    "build/rev_b_status/rtl/tx_crc.sv",
    "build/rev_b_status/rtl/tx_scramble.sv",
    "build/rev_b_status/rtl/credit_check.sv",
    "build/rev_b_status/rtl/tx_pack.sv",
    "build/rev_b_status/rtl/conn_unit.sv",
    "build/rev_b_status/rtl/rate_match.sv",
    "build/rev_b_status/rtl/tile_regs.sv",
    "build/rev_b_status/rtl/link_tile.sv",
    "build/rev_b_status/rtl/conn_arbiter.sv",
    "build/rev_b_status/rtl/cfg_decoder.sv",
    "build/rev_b_status/rtl/cluster_regs.sv",
    "build/rev_b_status/rtl/north_channel.sv",
    "build/rev_b_status/rtl/link_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tmr_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tmr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cluster_tb",
    "files": ["build/rev_b_status/tb/models/fakeram_256x128.sv", "build/rev_b_status/tb/cluster_tb.sv"],
    "inc": [],
    "data": ["build/rev_b_status/tests/cases/cluster"],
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
  "model": "build/rev_b_status/model/cluster_model.py",
  "macros": ["fakeram_256x128", "link_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster.mk", "sdc": ["constraints/cluster_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
