{
  "top": "ancud_ldpc6",
  "files": [
    "build/derivative/src/rtl/cg_icg.sv",
    "build/derivative/src/rtl/sync_2ff.sv",
    "build/derivative/src/rtl/sram_1r1w_64x64.sv",
    "build/derivative/src/rtl/sram_1r1w_128x64.sv",
    "build/derivative/src/rtl/eng_tables.sv",
    "build/derivative/src/rtl/eng_shifter.sv",
    "build/derivative/src/rtl/eng_lane.sv",
    "build/derivative/src/rtl/eng_syndrome.sv",
    "build/derivative/src/rtl/eng_sched.sv",
    "build/derivative/src/rtl/eng_load.sv",
    "build/derivative/src/rtl/eng_drain.sv",
    "build/derivative/src/rtl/ldpc_engine.sv",
    "build/derivative/src/rtl/top_reset.sv",
    "build/derivative/src/rtl/top_ingress.sv",
    "build/derivative/src/rtl/top_dispatch.sv",
    "build/derivative/src/rtl/top_release.sv",
    "build/derivative/src/rtl/top_egress.sv",
    "build/derivative/src/rtl/top_budget.sv",
    "build/derivative/src/rtl/top_regs.sv",
    "build/derivative/src/rtl/top_cdc.sv",
    "build/derivative/src/rtl/top_status.sv",
    "build/derivative/src/rtl/ancud_ldpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_ancud_ldpc",
    "files": [
      "build/derivative/src/tb/tb_ancud_ldpc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r56",
      "+test=codes",
      "+test=early_stop",
      "+test=deadline",
      "+test=regs +drop_runs",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset +cfg_reset_limit",
      "+test=sequence",
      "+test=offset",
      "+test=pairs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/ancud_ldpc.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
