{
  "top": "iocu",
  "files": [
    "rtl/iocu_pkg.sv",
    "rtl/iocu_clock_gate.sv",
    "rtl/iocu_reset_sync.sv",
    "rtl/iocu_sram_filter.sv",
    "rtl/iocu_sram_merge.sv",
    "rtl/iocu_report_intake.sv",
    "rtl/iocu_merge_buffer.sv",
    "rtl/iocu_inbound.sv",
    "rtl/iocu_tracker.sv",
    "rtl/iocu_filter_bank.sv",
    "rtl/iocu_filter_ctrl.sv",
    "rtl/iocu_update_issue.sv",
    "rtl/iocu_memory_issue.sv",
    "rtl/iocu_config.sv",
    "rtl/iocu.sv"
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
    "sync": false
  },
  "bench": {
    "top": "iocu_tb",
    "files": [
      "tb/iocu_tb_pkg.sv",
      "tb/iocu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=race_upgrade",
      "+test=race_victim",
      "+test=same_line",
      "+test=bursts",
      "+test=reset_async",
      "+test=reset_traffic",
      "+test=config",
      "+test=parity",
      "+test=random +seed=5",
      "+test=random +seed=582"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/iocu_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iocu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
