{
  "top": "ldpc_engine",
  "files": [
    "rtl/cg_icg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/eng_tables.sv",
    "rtl/eng_shifter.sv",
    "rtl/eng_lane.sv",
    "rtl/eng_syndrome.sv",
    "rtl/eng_sched.sv",
    "rtl/eng_load.sv",
    "rtl/eng_drain.sv",
    "rtl/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "tb_ancud_ldpc",
    "files": [
      "rtl/top_reset.sv",
      "rtl/top_ingress.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_release.sv",
      "rtl/top_egress.sv",
      "rtl/top_budget.sv",
      "rtl/top_regs.sv",
      "rtl/top_cdc.sv",
      "rtl/top_status.sv",
      "rtl/ancud_ldpc.sv",
      "tb/tb_ancud_ldpc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_engine[0].u_engine",
    "plusargs": [
      "+test=workload",
      "+test=r56",
      "+test=codes",
      "+test=early_stop",
      "+test=deadline",
      "+test=regs",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "constraints/ldpc_engine.sdc"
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
