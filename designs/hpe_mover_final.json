{
  "top": "hpe_mover",
  "files": [
    "build/rtl-final/rtl/hpe_pkg.sv",
    "build/rtl-final/rtl/hpe_clock_gate.sv",
    "build/rtl-final/rtl/hpe_regfile_ram.sv",
    "build/rtl-final/rtl/hpe_mover.sv",
    "build/rtl-final/rtl/hpe_mover_entries.sv",
    "build/rtl-final/rtl/hpe_mover_jobs.sv",
    "build/rtl-final/rtl/hpe_mover_reader.sv",
    "build/rtl-final/rtl/hpe_mover_slots.sv",
    "build/rtl-final/rtl/hpe_mover_staging.sv",
    "build/rtl-final/rtl/hpe_mover_writer.sv"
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
      "build/rtl-final/rtl/hpe_pkg.sv",
      "build/rtl-final/rtl/hpe.sv",
      "build/rtl-final/rtl/hpe_ahb_crossing.sv",
      "build/rtl-final/rtl/hpe_ahb_slave.sv",
      "build/rtl-final/rtl/hpe_clock_control.sv",
      "build/rtl-final/rtl/hpe_contexts.sv",
      "build/rtl-final/rtl/hpe_control.sv",
      "build/rtl-final/rtl/hpe_dispatcher.sv",
      "build/rtl-final/rtl/hpe_engine.sv",
      "build/rtl-final/rtl/hpe_gather_port.sv",
      "build/rtl-final/rtl/hpe_gather_ram.sv",
      "build/rtl-final/rtl/hpe_inflight.sv",
      "build/rtl-final/rtl/hpe_redirect.sv",
      "build/rtl-final/rtl/hpe_regs.sv",
      "build/rtl-final/rtl/hpe_reset_sync.sv",
      "build/rtl-final/rtl/hpe_sync.sv",
      "build/rtl-final/rtl/hpe_table_access.sv",
      "build/rtl-final/rtl/hpe_tracker_port.sv",
      "build/rtl-final/rtl/hpe_window.sv",
      "build/rtl-final/tb/hpe_tb_pkg.sv",
      "build/rtl-final/tb/*.sv"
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
