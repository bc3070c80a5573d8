{
  "top": "link_cluster",
  "files": [
    "rtl/link_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/tmr_tick.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/rx_split.sv",
    "rtl/rx_descramble.sv",
    "rtl/rx_crc.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_scramble.sv",
    "rtl/credit_check.sv",
    "rtl/tx_pack.sv",
    "rtl/conn_unit.sv",
    "rtl/rate_match.sv",
    "rtl/tile_regs.sv",
    "rtl/link_tile.sv",
    "rtl/conn_arbiter.sv",
    "rtl/cfg_decoder.sv",
    "rtl/cluster_regs.sv",
    "rtl/north_channel.sv",
    "rtl/link_cluster.sv"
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
    "files": ["tb/models/fakeram_256x128.sv", "tb/cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases/cluster"],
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
  "model": "model/cluster_model.py",
  "macros": ["fakeram_256x128", "link_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster.mk", "sdc": ["constraints/cluster_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
