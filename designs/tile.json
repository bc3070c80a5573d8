{
  "top": "link_tile",
  "files": [
    "rtl/link_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/rx_split.sv",
    "rtl/rx_descramble.sv",
    "rtl/rx_crc.sv",
    "rtl/rate_match.sv",
    "rtl/credit_check.sv",
    "rtl/conn_unit.sv",
    "rtl/tx_pack.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_scramble.sv",
    "rtl/tile_regs.sv",
    "rtl/link_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "tile_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/tile_tb.sv"
    ],
    "inc": [
      "tests/cases/tile"
    ],
    "data": [
      "tests/cases/tile"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ratematch",
      "+test=rx_stalls",
      "+test=tx_stalls",
      "+test=connections",
      "+test=errors",
      "+test=config",
      "+test=reset",
      "+test=credits",
      "+test=protocol",
      "+test=sequences",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/link_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
