{
  "top": "link_tile",
  "files": [
    "build/rev_b/rtl/link_pkg.sv",
    "build/rev_b/rtl/clk_gate.sv",
    "build/rev_b/rtl/sram_sp_256x128.sv",
    "build/rev_b/rtl/rx_split.sv",
    "build/rev_b/rtl/rx_descramble.sv",
    "build/rev_b/rtl/rx_crc.sv",
    "build/rev_b/rtl/rate_match.sv",
    "build/rev_b/rtl/credit_check.sv",
    "build/rev_b/rtl/conn_unit.sv",
    "build/rev_b/rtl/tx_pack.sv",
    "build/rev_b/rtl/tx_crc.sv",
    "build/rev_b/rtl/tx_scramble.sv",
    "build/rev_b/rtl/tile_regs.sv",
    "build/rev_b/rtl/link_tile.sv"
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
      "build/rev_b/tb/models/fakeram_256x128.sv",
      "build/rev_b/tb/tile_tb.sv"
    ],
    "inc": [
      "build/rev_b/tests/cases/tile"
    ],
    "data": [
      "build/rev_b/tests/cases/tile"
    ],
    "plusargs": [
      "+test=workload",
      "+test=ratematch",
      "+test=rx_stalls",
      "+test=tx_stalls",
      "+test=connections",
      "+test=errors",
      "+test=config,idle_close",
      "+test=reset",
      "+test=credits,credit_reserve",
      "+test=protocol",
      "+test=sequences",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rev_b/model/link_model.py",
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
