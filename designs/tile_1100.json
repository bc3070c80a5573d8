{
  "top": "link_tile",
  "files": [
    "build/grade_1100/rtl/link_pkg.sv",
    "build/grade_1100/rtl/clk_gate.sv",
    "build/grade_1100/rtl/sram_sp_256x128.sv",
    "build/grade_1100/rtl/rx_split.sv",
    "build/grade_1100/rtl/rx_descramble.sv",
    "build/grade_1100/rtl/rx_crc.sv",
    "build/grade_1100/rtl/rate_match.sv",
    "build/grade_1100/rtl/credit_check.sv",
    "build/grade_1100/rtl/conn_unit.sv",
    "build/grade_1100/rtl/tx_pack.sv",
    "build/grade_1100/rtl/tx_crc.sv",
    "build/grade_1100/rtl/tx_scramble.sv",
    "build/grade_1100/rtl/tile_regs.sv",
    "build/grade_1100/rtl/link_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "config": "flow/tile_1100.mk",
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
