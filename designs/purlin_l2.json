{
  "top": "purlin_l2",
  "files": [
    "rtl/purlin_pkg.sv",
    "rtl/l2_*.sv",
    "rtl/purlin_l2*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "purlin_l2_tb",
    "files": [
      "model/purlin_ref_model.sv",
      "tb/purlin_tb_pkg.sv",
      "tb/purlin_l2_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=basic",
      "+test=partial_stores",
      "+test=store_races",
      "+test=return_path",
      "+test=dirty_misses",
      "+test=snoop_races",
      "+test=config_traffic",
      "+test=ecc",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/purlin_ref_model.sv",
  "macros": [
    "l2_bank",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/purlin_l2_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Checking Out Zen 4's Die Photo (Chips and Cheese), section L2 Cache SRAM"
    ]
  }
}
