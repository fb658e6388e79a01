{
  "top": "akagi_zrc",
  "files": [
    "rtl/zrc_clock_gate.sv",
    "rtl/zrc_sram_256x128.sv",
    "rtl/zrc_sram_256x64.sv",
    "rtl/zrc_cmd.sv",
    "rtl/zrc_fetch.sv",
    "rtl/zrc_depth_port.sv",
    "rtl/zrc_fitter.sv",
    "rtl/zrc_eval_seq.sv",
    "rtl/zrc_bcast.sv",
    "rtl/zrc_row_base.sv",
    "rtl/zrc_lane.sv",
    "rtl/zrc_mask_acc.sv",
    "rtl/zrc_select.sv",
    "rtl/zrc_pack.sv",
    "rtl/akagi_zrc.sv"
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
    "top": "akagi_zrc_tb",
    "files": [
      "tb/akagi_zrc_tb_pkg.sv",
      "tb/akagi_zrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=config +seed=3",
      "+test=errors +seed=4",
      "+test=reset +seed=5",
      "+test=backpressure +seed=6",
      "+test=vectors +cases=tests/cases",
      "+test=constant +seed=7",
      "+test=reset +seed=8",
      "+test=errors +seed=9",
      "+test=backpressure +seed=11",
      "+test=limit_zero +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zrc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
