{
  "top": "nce",
  "files": [
    "rtl/nce.sv",
    "rtl/nce_clock_gate.sv",
    "rtl/nce_coder.sv",
    "rtl/nce_control.sv",
    "rtl/nce_flop_table.sv",
    "rtl/nce_history.sv",
    "rtl/nce_input.sv",
    "rtl/nce_mixer.sv",
    "rtl/nce_output.sv",
    "rtl/nce_regs.sv",
    "rtl/nce_reset_sync.sv",
    "rtl/nce_squash.sv",
    "rtl/nce_sram_256x128.sv",
    "rtl/nce_sram_256x64.sv",
    "rtl/nce_stats.sv",
    "rtl/nce_stretch.sv",
    "rtl/nce_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nce_tb",
    "files": [
      "rtl/sim/fakeram_256x128.sv",
      "rtl/sim/fakeram_256x64.sv",
      "tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +case=short_blocks +seed=3",
      "+test=stalls +case=block_size +seed=4",
      "+test=homopolymer",
      "+test=short_blocks",
      "+test=block_size",
      "+test=learn_rate",
      "+test=drain +seed=2",
      "+test=size_drain",
      "+test=regs",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
