{
  "top": "wqs_slice",
  "files": [
    "rtl/common/wqs_clock_gate.v",
    "rtl/common/wqs_rf_128x64.v",
    "rtl/common/wqs_sram_256x64.v",
    "rtl/slice/slice_feed.v",
    "rtl/slice/slice_flow.v",
    "rtl/slice/slice_init.v",
    "rtl/slice/slice_list.v",
    "rtl/slice/slice_pipe.v",
    "rtl/slice/slice_sched.v",
    "rtl/slice/wqs_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wqs_tb",
    "files": [
      "rtl/common/wqs_rf_64x64.v",
      "rtl/top/wqs_answer_buffer.v",
      "rtl/top/wqs_client_port.v",
      "rtl/top/wqs_link_register.v",
      "rtl/top/wqs_request_arbiter.v",
      "rtl/top/wqs_response_arbiter.v",
      "rtl/top/wqs_response_fifo.v",
      "rtl/top/wqs_round_robin.v",
      "rtl/top/wqs_tag_table.v",
      "rtl/top/wqs_top.v",
      "tb/wqs_ref_pkg.sv",
      "tb/wqs_bench_pkg.sv",
      "tb/wqs_fabric_check.sv",
      "tb/wqs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=hot_queue",
      "+test=latency",
      "+test=flows",
      "+test=groups",
      "+test=config",
      "+test=exhaustion",
      "+test=credit",
      "+test=fabric",
      "+test=reset",
      "+test=sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/wqs_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wqs_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
