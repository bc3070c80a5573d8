{
  "top": "link_tile",
  "files": [
    "build/grade_1100_b/rtl/link_pkg.sv",
    "build/grade_1100_b/rtl/clk_gate.sv",
    "build/grade_1100_b/rtl/sram_sp_256x128.sv",
    "build/grade_1100_b/rtl/rx_split.sv",
    "build/grade_1100_b/rtl/rx_descramble.sv",
    "build/grade_1100_b/rtl/rx_crc.sv",
    "build/grade_1100_b/rtl/rate_match.sv",
    "build/grade_1100_b/rtl/credit_check.sv",
    "build/grade_1100_b/rtl/conn_unit.sv",
    "build/grade_1100_b/rtl/tx_pack.sv",
    "build/grade_1100_b/rtl/tx_crc.sv",
    "build/grade_1100_b/rtl/tx_scramble.sv",
    "build/grade_1100_b/rtl/tile_regs.sv",
    "build/grade_1100_b/rtl/link_tile.sv"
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
      "build/grade_1100_b/tb/models/fakeram_256x128.sv",
      "build/grade_1100_b/tb/tile_tb.sv"
    ],
    "inc": [
      "build/grade_1100_b/tests/cases/tile"
    ],
    "data": [
      "build/grade_1100_b/tests/cases/tile"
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
  "model": "build/grade_1100_b/model/link_model.py",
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
