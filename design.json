{
  "top": "vfe",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfe_tb",
    "files": [
      "tb/vfe_tb_pkg.sv",
      "tb/vfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=ground",
      "+test=overflow",
      "+test=outside",
      "+test=thrash",
      "+test=boundary",
      "+test=backbone",
      "+test=config",
      "+test=resets",
      "+test=random +seed=1",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vfe_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
