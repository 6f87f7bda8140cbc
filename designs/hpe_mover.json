{
  "top": "hpe_mover",
  "files": [
    "rtl/hpe_pkg.sv",
    "rtl/hpe_clock_gate.sv",
    "rtl/hpe_regfile_ram.sv",
    "rtl/hpe_mover.sv",
    "rtl/hpe_mover_entries.sv",
    "rtl/hpe_mover_jobs.sv",
    "rtl/hpe_mover_reader.sv",
    "rtl/hpe_mover_slots.sv",
    "rtl/hpe_mover_staging.sv",
    "rtl/hpe_mover_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hpe_tb",
    "files": [
      "rtl/hpe_pkg.sv",
      "rtl/hpe.sv",
      "rtl/hpe_ahb_crossing.sv",
      "rtl/hpe_ahb_slave.sv",
      "rtl/hpe_clock_control.sv",
      "rtl/hpe_contexts.sv",
      "rtl/hpe_control.sv",
      "rtl/hpe_dispatcher.sv",
      "rtl/hpe_engine.sv",
      "rtl/hpe_gather_port.sv",
      "rtl/hpe_gather_ram.sv",
      "rtl/hpe_inflight.sv",
      "rtl/hpe_redirect.sv",
      "rtl/hpe_regs.sv",
      "rtl/hpe_reset_sync.sv",
      "rtl/hpe_sync.sv",
      "rtl/hpe_table_access.sv",
      "rtl/hpe_tracker_port.sv",
      "rtl/hpe_window.sv",
      "tb/hpe_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_mover0",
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
      "+test=zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpe_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "macros/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpe_mover.cfg",
    "sdc": [
      "constraints/hpe_mover.sdc"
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
