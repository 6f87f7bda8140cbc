{
  "top": "hpe",
  "files": [
    "rtl/hpe_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpe_tb",
    "files": [
      "tb/hpe_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=contexts",
      "+test=host_traffic",
      "+test=races",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=latency",
      "+test=stop_resume",
      "+test=zero",
      "+test=table_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpe_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "hpe_mover"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpe.cfg",
    "sdc": [
      "constraints/hpe.sdc"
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
